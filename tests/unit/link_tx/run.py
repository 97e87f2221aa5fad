#!/usr/bin/env python3
"""Link transmitter: deserialize the pads and check frames, CRC, credits and idle frames."""

import argparse
import random
import subprocess
import sys
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
SOF = 0xA7
FILLER = 0xBCBC_BCBC
PATTERN = (0x00FF_FFFF, 0x0000_00FF)
INITIAL_CREDIT = 8
IDLE_INTERVAL = 64


def build_stimulus(rng):
    lines = []
    frames = []

    def put_frame(kind, vc, words):
        frames.append((kind, vc, list(words)))
        for i in range(0, len(words), 2):
            pair = words[i:i + 2]
            half = int(len(pair) == 1)
            data = pair[0] | ((pair[1] << 32) if not half else 0)
            lines.append("put %d %d %d %d %d %x" % (int(i == 0), int(i + 2 >= len(words)), half, vc, kind, data))

    def random_words(n):
        return [rng.getrandbits(32) for _ in range(n)]

    lines.append("freed 0 17")
    lines.append("freed 8 4095")
    lines.append("wait 400")

    # more frames than the credits and the queue hold, odd lengths included
    for i in range(12):
        put_frame(0, 1, random_words(64 if i % 3 else 2 + 2 * rng.randrange(31)))
        if i % 2:
            put_frame(2, 0, random_words(4))
        if i % 4 == 1:
            put_frame(3, 0, random_words(rng.choice((1, 3, 5))))
    for i in range(20):
        put_frame(0, 1, random_words(64))
    lines.append("wait 3000")
    lines.append("freed 3 1000")
    lines.append("credit 1 4")
    lines.append("wait 1500")
    lines.append("credit 5 100")
    lines.append("wait 800")
    lines.append("credit 0 8")
    lines.append("wait 800")
    lines.append("trainreq")
    lines.append("wait 100")
    lines.append("credit 1 12")
    lines.append("wait 20")
    lines.append("credit 1 0")
    lines.append("credit 1 4000")
    lines.append("freed 5 77")
    lines.append("wait 1500")
    lines.append("credit 1 20")
    lines.append("wait 1500")
    lines.append("credit 1 28")
    lines.append("drain")
    lines.append("wait 2000")
    lines.append("train 1")
    lines.append("wait 200")
    lines.append("train 0")
    lines.append("linkup")
    lines.append("rate 100")
    for i in range(6):
        put_frame(0, 1, random_words(64))
        put_frame(2, 0, random_words(4))
    lines.append("wait 3000")
    lines.append("credit 1 32")
    lines.append("credit 0 9")
    lines.append("drain")
    lines.append("wait 1500")

    # short frames written slowly, so the prefetch runs nearly empty
    lines.append("credit 1 38")
    lines.append("credit 0 15")
    lines.append("rate 8")
    for i in range(8):
        put_frame(0, 1, random_words(1 + i % 3))
        put_frame(3, 0, random_words(1 + (i + 1) % 4))
    lines.append("drain")
    lines.append("wait 1500")
    return "\n".join(lines) + "\n", frames


def parse_samples(path):
    text = "".join(Path(path).read_text().split())
    return bytes.fromhex(text)


def parse_events(path):
    events = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "event" or len(fields) != 5:
            raise SystemExit("unparsed event line: " + line)
        events.append((int(fields[1]), fields[2], int(fields[3]), int(fields[4])))
    return events


def split_stream(stream, phase):
    """Words and the sample index of each, or an error on an unknown word."""
    words = []
    for i in range(phase, len(stream) - 3, 4):
        words.append((i, int.from_bytes(stream[i:i + 4], "little")))
    items = []
    k = 0
    while k < len(words):
        index, w = words[k]
        if w == FILLER:
            items.append(("filler", index))
            k += 1
        elif w in PATTERN:
            items.append(("pattern", index, w))
            k += 1
        elif w & 0xFF == SOF:
            length = (w >> 24) & 0x7F
            if k + 2 + length + 1 > len(words):
                break
            body = [x for _, x in words[k:k + 2 + length]]
            trailer = words[k + 2 + length][1]
            items.append(("frame", index, body, trailer))
            k += 3 + length
        else:
            items.append(("unknown", index, w))
            k += 1
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(HERE.parents[2]), help="source tree to test")
    parser.add_argument("--build", default=None)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    root = Path(args.root).resolve()
    build = Path(args.build or HERE.parents[2] / "build" / "link_tx" / "unit").resolve()
    build.mkdir(parents=True, exist_ok=True)

    rng = random.Random(args.seed)
    stimulus, frames = build_stimulus(rng)
    (build / "stimulus.txt").write_text(stimulus)

    sources = [root / "rtl/common/sambar_pkg.sv", root / "rtl/common/cdc_sync.sv",
               root / "rtl/common/async_fifo.sv", root / "rtl/common/reset_sync.sv",
               root / "rtl/link/tx_queue_bank.sv", root / "rtl/link/tx_queue.sv", root / "rtl/link/tx_credit.sv",
               root / "rtl/link/tx_framer.sv", root / "rtl/link/tx_core.sv", root / "rtl/link/tx_phy.sv",
               root / "rtl/link/link_tx.sv",
               root / "sim/ecp5/ODDRX2F.sv", root / "sim/ecp5/ECLKSYNCB.sv", root / "sim/ecp5/CLKDIVF.sv",
               HERE / "tb_link_tx.sv"]
    command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_link_tx", "-Mdir", str(build / "obj"), "-o", "tb_link_tx",
               str(HERE / "waivers.vlt")] + [str(s) for s in sources]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout[-3000:], compiled.stderr[-3000:])
        print("0 passed, 1 failed")
        return 1

    samples, events_path = build / "samples.txt", build / "events.txt"
    for p in (samples, events_path):
        if p.exists():
            p.unlink()
    try:
        ran = subprocess.run([str(build / "obj" / "tb_link_tx"), f"+stim={build / 'stimulus.txt'}",
                              f"+samples={samples}", f"+events={events_path}",
                              f"+verilator+seed+{args.seed}"], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print("FAIL simulation timed out")
        print("0 passed, 1 failed")
        return 1
    if ran.returncode != 0 or not samples.exists() or not events_path.exists():
        print(ran.stdout[-3000:], ran.stderr[-3000:])
        print("0 passed, 1 failed")
        return 1

    stream = parse_samples(samples)
    events = parse_events(events_path)
    results = []

    def after(kind_name):
        return [s for s, k, x, y in events if k == kind_name] or [1 << 60]

    def check(name, ok, detail=""):
        results.append(ok)
        print(("pass " if ok else "FAIL ") + name + ("" if ok else ": " + detail))

    check("simulation ran to its end", bool(events) and events[-1][1] == "end"
          and not after("timeout")[0] < 1 << 60, "no end event, or the queue never drained")
    try:
        run_checks(stream, events, frames, check, after)
    except Exception as error:
        check("checks completed", False, "%s: %s" % (type(error).__name__, error))

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def run_checks(stream, events, frames, check, after):

    # word alignment: the phase whose frames all pass their crc
    best = None
    for phase in range(4):
        items = split_stream(stream, phase)
        good = sum(1 for it in items if it[0] == "frame"
                   and zlib.crc32(b"".join(x.to_bytes(4, "little") for x in it[2])) == it[3])
        if best is None or good > best[0]:
            best = (good, phase, items)
    good, phase, items = best
    frame_items = [it for it in items if it[0] == "frame"]
    check("frames found on the pads", good > 20, "%d good frames" % good)

    # the serializers send zeros until the first word of the framer reaches them
    start = 0
    while start < len(items) and items[start][0] == "unknown" and items[start][2] == 0:
        start += 1
    check("start-up zeros are short", start <= 4, "%d zero words" % start)
    items = items[start:]
    unknown = [it for it in items if it[0] == "unknown"]
    check("no stray words between frames", not unknown,
          "%d, first %08x at sample %d" % (len(unknown), unknown[0][2], unknown[0][1]) if unknown else "")

    bad_crc = [it for it in frame_items
               if zlib.crc32(b"".join(x.to_bytes(4, "little") for x in it[2])) != it[3]]
    check("every trailer is the crc-32 of header and payload", not bad_crc, "%d bad" % len(bad_crc))

    # header fields
    bad_header = []
    for it in frame_items:
        h0, h1 = it[2][0], it[2][1]
        kind, vc, seq, length = (h0 >> 8) & 15, (h0 >> 12) & 15, (h0 >> 16) & 255, (h0 >> 24) & 127
        if h0 >> 31 or h1 >> 16 or vc > 1 or kind > 5 or length != len(it[2]) - 2:
            bad_header.append(it)
        if kind in (1, 4, 5) and (vc != 0 or seq != 0):
            bad_header.append(it)
    check("header reserved bits, vc and length", not bad_header, "%d bad" % len(bad_header))

    # receive credit field rotates over the nine receive vcs
    rotation = [(it[2][1] & 15) for it in frame_items]
    check("credit_vc rotates 0 to 8", all(b == (a + 1) % 9 for a, b in zip(rotation, rotation[1:])),
          str(rotation[:20]))

    freed_history = {k: [(0, 0)] for k in range(9)}
    for sample, kind, x, y in events:
        if kind == "freed":
            freed_history[x].append((sample, y))

    def freed_near(k, sample):
        values = set()
        for i, (when, value) in enumerate(freed_history[k]):
            end = freed_history[k][i + 1][0] if i + 1 < len(freed_history[k]) else 1 << 60
            if when <= sample and end >= sample - 64:
                values.add(value)
        return values

    bad_credit_field = [it for it in frame_items
                        if (it[2][1] >> 4) & 0xFFF not in freed_near(it[2][1] & 15, it[1])]
    check("header credit is the receive vc's freed count", not bad_credit_field,
          "%d wrong" % len(bad_credit_field))

    # data frames in queue order with per-vc sequence numbers
    data = [it for it in frame_items if (it[2][0] >> 8) & 15 in (0, 2, 3)]
    sent = [((it[2][0] >> 8) & 15, (it[2][0] >> 12) & 15, it[2][2:]) for it in data]
    check("data frames arrive in queue order, unchanged", sent == frames,
          "%d sent, %d queued" % (len(sent), len(frames)))
    seq_ok = True
    last = {0: 0, 1: 0}
    for it in data:
        vc, seq = (it[2][0] >> 12) & 15, (it[2][0] >> 16) & 255
        if seq != (last[vc] + 1) & 255:
            seq_ok = False
        last[vc] = seq
    check("sequence numbers count from 1 per vc", seq_ok)

    # transmit credits: frame n of a vc only after the bridge freed n - 8
    freed_tx = {0: [], 1: []}
    for sample, kind, x, y in events:
        if kind == "credit" and x in (0, 1):
            freed_tx[x].append((sample, y))

    def freed_at(vc, sample):
        best_value = 0
        for when, value in freed_tx[vc]:
            # counts behind the current one or past the frames sent are stale
            if when < sample and best_value <= value <= count_before(vc, when):
                best_value = value
        return best_value

    def count_before(vc, sample):
        return sum(1 for it in data if (it[2][0] >> 12) & 15 == vc and it[1] < sample)

    credit_ok = True
    detail = ""
    number = {0: 0, 1: 0}
    for it in data:
        vc = (it[2][0] >> 12) & 15
        number[vc] += 1
        if number[vc] - freed_at(vc, it[1]) > INITIAL_CREDIT:
            credit_ok = False
            detail = "frame %d of vc %d at sample %d with %d freed" % (number[vc], vc, it[1], freed_at(vc, it[1]))
            break
    check("no frame without a transmit credit", credit_ok, detail)
    first_credit = min(s for s, k, x, y in events if k == "credit")
    held = {vc: count_before(vc, first_credit) for vc in (0, 1)}
    expected = {0: 0, 1: 0}
    for kind, vc, words in frames:
        if expected[vc] == INITIAL_CREDIT:
            break
        expected[vc] += 1
    check("the queue stops at the first frame without credit", held == expected,
          "%s, expected %s" % (held, expected))

    # after every pause, the queue has moved exactly as far as the credits allow
    queued_until = after("queued")[0]
    progress_ok, detail = True, ""
    previous = 0
    points = 0
    for sample, kind, x, y in events:
        if kind in ("credit", "freed", "trainreq") and sample - previous > 2000 and sample < queued_until:
            points += 1
            allowed = {vc: freed_at(vc, sample) + INITIAL_CREDIT for vc in (0, 1)}
            counts = {0: 0, 1: 0}
            expected_count = 0
            for f_kind, f_vc, words in frames:
                if counts[f_vc] == allowed[f_vc]:
                    break
                counts[f_vc] += 1
                expected_count += 1
            actual = sum(1 for it in data if it[1] < sample)
            if actual != expected_count:
                progress_ok = False
                detail = "%d frames before sample %d, expected %d" % (actual, sample, expected_count)
        previous = sample
    check("the queue moves as far as the credits allow", progress_ok and points >= 4,
          detail or "%d points checked" % points)

    # idle frames: freed counts of all nine receive vcs and the last sequence numbers
    idle_ok = True
    detail = ""
    last = {0: 0, 1: 0}
    idles = 0
    for it in frame_items:
        kind, vc = (it[2][0] >> 8) & 15, (it[2][0] >> 12) & 15
        if kind in (0, 2, 3):
            last[vc] = (it[2][0] >> 16) & 255
        elif kind in (1, 5):
            idles += kind == 1
            payload = sum(w << (32 * i) for i, w in enumerate(it[2][2:]))
            for k in range(9):
                if (payload >> (12 * k)) & 0xFFF not in freed_near(k, it[1]):
                    idle_ok, detail = False, "freed %d at sample %d" % (k, it[1])
            if (payload >> 108) & 255 != last[0] or (payload >> 116) & 255 != last[1] or payload >> 124:
                idle_ok, detail = False, "last seq at sample %d" % it[1]
    check("idle and link-up payloads", idle_ok and idles > 10, detail or "%d idle frames" % idles)

    # idle frames keep coming while nothing else is sent
    longest = run = 0
    first_frame = next(i for i, it in enumerate(items) if it[0] == "frame")
    for it in items[first_frame:]:
        run = run + 1 if it[0] == "filler" else 0
        longest = max(longest, run)
    check("an idle frame at least every %d words" % (IDLE_INTERVAL + 4), longest <= IDLE_INTERVAL + 4,
          "%d filler words in a row" % longest)

    # full rate: queued frames leave back to back, with no filler between them
    best_run = run = 0
    for it in items:
        if it[0] == "frame" and (it[2][0] >> 8) & 15 in (0, 2, 3):
            run += 1
            best_run = max(best_run, run)
        elif it[0] != "frame":
            run = 0
    check("queued frames leave back to back", best_run >= 8, "longest run %d" % best_run)

    requests = [it for it in frame_items if (it[2][0] >> 8) & 15 == 4]
    check("training request frame", len(requests) == 1 and requests[0][1] > after("trainreq")[0]
          and len(requests[0][2]) == 2, "%d seen" % len(requests))
    links = [it for it in frame_items if (it[2][0] >> 8) & 15 == 5]
    check("link-up frame", len(links) == 1 and links[0][1] > after("linkup")[0]
          and len(links[0][2]) == 6, "%d seen" % len(links))

    on, off = [s for s, k, x, y in events if k == "train" and x == 1][0], \
              [s for s, k, x, y in events if k == "train" and x == 0][0]
    patterns = [it for it in items if it[0] == "pattern"]
    alternating = all(a[2] != b[2] for a, b in zip(patterns, patterns[1:]))
    check("training pattern only while asked, nibbles alternating",
          len(patterns) > 100 and all(on < it[1] < off + 64 for it in patterns) and alternating,
          "%d pattern words" % len(patterns))

    releases = [k for s, k, x, y in events if k.startswith("gearing")]
    check("gearing released while its edge clocks are stopped", releases == ["gearing"], str(releases))

    stalls = [x for s, k, x, y in events if k == "stalls"]
    check("the queue pushed back on the writer", bool(stalls) and stalls[0] > 0, str(stalls))



if __name__ == "__main__":
    sys.exit(main())
