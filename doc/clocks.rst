Clock and reset plan
====================

All clocks come from the 25 MHz oscillator on pin AD32, except the receive
clock, which the bridge forwards. The core PLL makes the four core clocks
from one 450 MHz VCO, and the transmit PLL makes the 300 MHz transmit edge
clock from its own 600 MHz VCO on the oscillator's dedicated input.

Clocks
------

=========  =========  ============================================  =====================
Clock      Frequency  Source                                        Users
=========  =========  ============================================  =====================
osc        25 MHz     oscillator, pin AD32                          both PLL references
sram       150 MHz    core PLL CLKOP, VCO 450 MHz / 3               SRAM controller
dec        90 MHz     core PLL CLKOS, VCO / 5                       scheduler, lanes,
                                                                    predicates, packer
inf        75 MHz     core PLL CLKOS2, VCO / 6                      inflate engines
ctl        50 MHz     core PLL CLKOS3, VCO / 9                      register bus, resets
rx_eclk    300 MHz    forwarded clock, pin N6, ECLKSYNCB            IDDRX2F cells
rx         150 MHz    rx_eclk, CLKDIVF / 2                          link receive
tx_eclk    300 MHz    transmit PLL CLKOP, VCO 600 MHz / 2           ODDRX2F cells
tx         150 MHz    tx_eclk, CLKDIVF / 2                          link transmit
=========  =========  ============================================  =====================

The core PLL runs with CLKI_DIV 1 and feedback from CLKOP (150 MHz) divided
by 6. The transmit PLL runs with CLKI_DIV 1 and feedback from CLKOP
(300 MHz) divided by 12.

Timing constraints
------------------

Only the two clock inputs are constrained. nextpnr derives the PLL and
CLKDIVF outputs from them.

=========  =========
Port       Frequency
=========  =========
osc_clk    25.0 MHz
rx_clk     300.0 MHz
=========  =========

The core clocks are frequency-related, but edges of the 90 and 75 MHz clocks
come as close as 2.2 ns, so no path between two domains is timed as a
synchronous path. Every crossing goes through a synchronizer or an
asynchronous FIFO.

Resets
------

Each domain has its own reset synchronizer (``reset_sync``), asserted
asynchronously and released on the domain's own clock. The ctl domain leaves
reset when the core PLL locks and the bridge reset input is high. The reset
controller then releases the other domains in order: sram, dec and inf
together, then tx once the transmit PLL has locked, then rx. The reset tree,
the copies and the single-domain sequences are in the specification,
section "Resets".

Besides its root, a domain can have two more kinds of ``reset_sync``. A
state root takes only the card reset (core PLL unlocked or bridge reset) and
serves state that a single-domain reset keeps: credit counts, sequence
numbers, the scan tracker and the stream counters. A peer synchronizer takes
the hold of the domain on the other side of a crossing FIFO, so that both
sides are reset together. The dec domain has peers of inf and sram, and the
inf and sram domains have peers of dec.

The transmit gearing (``CLKDIVF``, the ``ODDRX2F`` cells and both
``ECLKSYNCB`` cells) is reset by two ctl registers beside the pads rather
than by the reset controller's ``tx_hold`` itself. When ``tx_hold`` falls,
they stop the edge clocks, release the divider and serializer resets two
ctl cycles later and start the edge clocks three ctl cycles after that.
The release therefore lands while no edge clock runs, and the tx clock
starts only once the gearing is out of reset, so the tx reset synchronizer
releases on its first edges. The crossing check bounds the two registers'
nets like the reset controller's holds, by the tx period less 0.5 ns.

Clock crossings
---------------

Every crossing ends in the first flip-flop of a ``cdc_sync`` (two stages,
named ``sync_meta``) or is the storage of an asynchronous FIFO read after its
write pointer has crossed. ``flow/check_crossings.py`` reads the routed
design's net delays and fails on any path between two clocks that is neither,
and on any crossing whose routed delay exceeds its bound. A Gray-coded bus is
bounded by the shorter of its two clock periods less 0.5 ns of skew, so that
its bits arrive less than one source period apart and the destination never
samples a value that the source did not hold. A single bit or a handshake is
bounded by the destination period less 0.5 ns.

==========================================  ==========  =====  =================
Crossing                                    From, to    Width  Synchronizer
==========================================  ==========  =====  =================
receive buffer commit counts, per VC        rx, dec     9 x 5  Gray, cdc_sync
receive buffer release counts, per VC       dec, rx     9 x 5  Gray, cdc_sync
freed counts of the nine receive VCs        rx, tx      108    held, toggle
                                                               handshake
transmit credit counts from the bridge      rx, tx      12     held, toggle
                                                               handshake
transmit queue read pointer                 tx, dec     11     Gray, cdc_sync
transmit queue frame descriptors            dec, tx     12     async FIFO
ctl frame queue frame                       ctl, tx     135    held, toggle
                                                               handshake
training request                            ctl, tx     1      toggle, cdc_sync
receive writer stop                         ctl, rx     1      cdc_sync
receive writer stop acknowledge, training   rx, ctl     5      cdc_sync
done and failed, bad frame run, heartbeat
engine input FIFO pointers, six             dec, inf    10     Gray, cdc_sync
engine input FIFO fetch blocks, six         inf, dec    6      Gray, cdc_sync
engine input FIFO storage, six              dec, inf    36     block RAM
engine output FIFO pointers, six            both ways   5 + 5  Gray, cdc_sync
engine output FIFO storage, six             inf, dec    40     block or
                                                               distributed RAM
engine-side and scheduler-side resets       inf, dec    1      cdc_sync
training done, for the link-up frame        rx, tx      1      cdc_sync
transmit PLL lock                           tx, ctl     1      cdc_sync
domain resets                               ctl, all    1      reset_sync
receive writer stop request                 ctl, rx     1      cdc_sync
receive writer stop acknowledge             rx, ctl     1      cdc_sync
partition flush request                     ctl, dec    1      cdc_sync
partition flush done                        dec, ctl    1      cdc_sync
scan start and status frame toggles         dec, ctl    2      cdc_sync
scan row group, row count, status word      dec, ctl    80     held, toggle
transmit gearing reset and edge clock stop  ctl, tx     2      released with the
                                                               edge clocks
                                                               stopped
register messages                           dec, ctl    49     async FIFO
stream counter capture toggles              ctl, each   2 x 4  cdc_sync
stream counter held states                  each, ctl   881    held, toggle
PLL locks and training failed, for STATUS   any, ctl    3      cdc_sync
==========================================  ==========  =====  =================

A held bus is written, then held unchanged while a toggle crosses and its
acknowledgement returns, so its bits only need to arrive within a
destination period. The scan tracker's fields are held without an
acknowledgement. The next scan can start only after the scheduler has read
another scan command, 15 receive buffer rows or at least 17 dec cycles
(9 ctl cycles), while ctl captures the fields within 3 ctl cycles of the
toggle. A status word is held until the next row group ends. The stream
counters' held states in rx, inf, dec and tx change only at a capture,
which follows ctl's request toggle, and ctl reads them after the returned
toggle has crossed back and until it sends the next request. The check
applies the tighter Gray bound to every multi-bit crossing, held buses
included. The status
pins are driven from several domains and are not synchronized, because the
board samples them asynchronously.
