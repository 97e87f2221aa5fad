#!/usr/bin/env python3
"""Page scheduler against a receive buffer model, identity engines and lane sinks."""

import argparse
import os
import random
import subprocess
import sys
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "sched"
SOURCES = ["rtl/common/sambar_pkg.sv", "rtl/common/cdc_sync.sv", "rtl/common/async_fifo.sv",
           "rtl/sched/sched_control.sv", "rtl/sched/page_fifo.sv", "rtl/sched/sched_stage.sv", "rtl/sched/sched_core.sv", "rtl/sched/engine_port.sv",
           "rtl/sched/page_scheduler.sv", "tests/unit/sched/sched_tb.sv"]

KIND_ABORT = 15
ST_GAP, ST_LINK, ST_CRC, ST_ISIZE, ST_PARITY, ST_DESCRIPTOR, ST_MISSING, ST_RESET = 1, 2, 4, 5, 6, 7, 8, 9


def vc_of(column, index):
    return 2 * column + 1 + index % 2


def descriptor(page):
    words = [
        page["kind"] | page["encoding"] << 4 | page["deflate"] << 9 | page["last"] << 10
        | page["width"] << 12 | page["tag"] << 32 | page["index"] << 48,
        page["values"] | page["first_row"] << 32,
        len(page.get("link", page["body"])) | page["raw"] << 32,
        page["crc"] | page["group"] << 32,
    ]
    return b"".join(w.to_bytes(8, "little") for w in words)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.frames = []
        self.scans = []
        self.unread = []
        self.regs = []
        self.chunks = {}
        self.knobs = {}
        self.real = False
        self.loose = False
        self.order = None
        self.last_scan = 0xFFFF
        self.reading = None
        self.last_read = None
        self.unrevealed = []

    def frame(self, vc, payload, first, last, tag, gap=False):
        assert len(payload) <= 256 and len(payload) % 8 == 0
        # VC 0 frames lost in a row come back as one marker that counts them, and every other VC 0
        # frame carries the last scan id sent
        if gap and vc == 0:
            previous = [f for f in self.frames if f["vc"] == 0]
            if previous and previous[-1]["gap"] and not previous[-1]["named"]:
                assert previous[-1]["count"] < 16
                previous[-1]["count"] += 1
                return
            tag = 0
        elif vc == 0:
            tag = self.last_scan
            self.reveal(self.reading or self.last_read)
        self.frames.append(dict(vc=vc, payload=payload, first=first, last=last, tag=tag, gap=gap,
                                count=int(gap), named=False))

    def reveal(self, source):
        # lost scans take the other fields of the last scan command read when they are found
        for scan in self.unrevealed:
            scan["source"] = source
        self.unrevealed = []

    def idle(self):
        # an idle frame writes the marker of the VC 0 frames lost last, with the last scan id sent
        previous = [f for f in self.frames if f["vc"] == 0]
        if previous and previous[-1]["gap"] and not previous[-1]["named"]:
            previous[-1].update(named=True, tag=self.last_scan)
            self.reveal(self.last_read)

    def page_frames(self, column, page, full=True, cuts=None):
        data = descriptor(page) + page.get("link", page["body"])
        data += bytes(-len(data) % 8)
        pieces = []
        offset = 0
        cuts = list(cuts or [])
        while True:
            left = len(data) - offset
            size = cuts.pop(0) if cuts else 256 if full else 8 * self.rng.randint(5 if offset == 0 else 1, 32)
            if left <= size:
                pieces.append(data[offset:])
                break
            pieces.append(data[offset:offset + size])
            offset += size
        return [(vc_of(column, page["index"]), p, k == 0, k == len(pieces) - 1, page["tag"])
                for k, p in enumerate(pieces)]

    def chunk(self, column, group, sizes, deflate=0.0, dictionary=False, full=True, fault=None, bad_crc=(),
              bad_size=(), compress=False, also=(), expand=1, cuts=None):
        pages = []
        for index, size in enumerate(sizes):
            if compress:
                words = [bytes(self.rng.getrandbits(8) for _ in range(self.rng.randint(2, 9))) for _ in range(12)]
                body = b"".join(self.rng.choice(words) for _ in range(size))[:size]
            else:
                body = bytes(self.rng.getrandbits(8) for _ in range(size))
            page = dict(kind=1 if dictionary and index == 0 else 0, encoding=1, width=8, index=index,
                        tag=(group * 97 + column * 31 + index) & 0xFFFF, values=size, first_row=index * 100,
                        group=group, last=int(index == len(sizes) - 1), body=body, raw=size,
                        crc=zlib.crc32(body), deflate=int(self.rng.random() < deflate), status=0)
            if page["deflate"] and index in bad_crc:
                page["crc"] ^= 1
                page["status"] = ST_CRC
            if page["deflate"] and index in bad_size:
                page["raw"] += 1
                page["status"] = ST_ISIZE
            # an empty deflate body reaches the engine as one byte, which the identity engine
            # returns, so the crc check fails
            if page["deflate"] and size == 0:
                page["status"] = ST_CRC
            if compress and page["deflate"]:
                packer = zlib.compressobj(6, zlib.DEFLATED, -15)
                page["link"] = packer.compress(body) + packer.flush()
            # the identity engine repeats every byte expand times, as an inflate engine outruns its input
            if expand > 1 and page["deflate"]:
                page["link"] = body
                page["body"] = bytes(b for b in body for _ in range(expand))
                page["raw"], page["crc"] = len(page["body"]), zlib.crc32(page["body"])
            pages.append(page)
        frames = []
        for page in pages:
            frames.append(self.page_frames(column, page, full, (cuts or {}).get(page["index"])))
        status = None
        if fault:
            kind, page_index, frame_index = fault
            status = {"gap": ST_GAP, "tag": ST_DESCRIPTOR, "index": ST_MISSING, "reset": ST_RESET,
                      "link": ST_LINK, "parity": ST_PARITY, "lost": ST_GAP, "charged": ST_GAP,
                      "either": ST_GAP}[kind]
            quiet = ("reset", "link", "parity", "lost", "charged", "either")
            victim = frames[page_index][frame_index] if kind not in quiet else None
            if kind in quiet:
                pass
            elif kind == "gap":
                frames[page_index][frame_index] = (victim[0], b"", False, False, 0, True)
            elif kind == "tag":
                frames[page_index][frame_index] = victim[:4] + ((victim[4] + 1) & 0xFFFF,)
            else:
                page = dict(pages[page_index], index=page_index + 2)
                frames[page_index] = [(victim[0],) + f[1:] for f in self.page_frames(column, page, full)]
        self.chunks.setdefault(column, []).append(dict(group=group, pages=pages, fault=fault, status=status,
                                                       statuses={status, *also}))
        return frames

    def interleave(self, streams):
        # frames of one vc stay in order, vcs interleave at random
        queues = {}
        for stream in streams:
            for page in stream:
                for f in page:
                    queues.setdefault(f[0], []).append(f)
        while any(queues.values()):
            vc = self.rng.choice([v for v, q in queues.items() if q])
            vc_, payload, first, last, tag, *gap = queues[vc].pop(0)
            self.frame(vc_, payload, first, last, tag, bool(gap and gap[0]))

    def scan_command(self, group, rows, active, staging=None, lost=False, offered=True):
        preds = []
        words = [3 | active << 8 | 0x5 << 12 | group << 16 | rows << 32, 1 | 2 << 1 | 0xBEEF << 16]
        for c in range(4):
            p = dict(lower=self.rng.getrandbits(32), upper=self.rng.getrandbits(32), signed=c & 1,
                     lower_enable=1, upper_enable=c >> 1, set_enable=1, size=c + 1,
                     sets=[self.rng.getrandbits(32) for _ in range(8)])
            preds.append(p)
            words.append(p["lower"] | p["upper"] << 32)
            words.append(p["signed"] | p["lower_enable"] << 1 | p["upper_enable"] << 2 | p["set_enable"] << 3
                         | p["size"] << 4)
            for k in range(4):
                words.append(p["sets"][2 * k] | p["sets"][2 * k + 1] << 32)
        bases = [self.rng.getrandbits(19) for _ in range(6)]
        if staging is not None:
            bases[4:6] = staging
        words.append(bases[0] | bases[1] << 32)
        words.append(bases[2] | bases[3] << 32)
        words.append(bases[4] | bases[5] << 32)
        # A lost scan command leaves a gap marker, and the scheduler offers a scan of its own. One
        # that is not offered has its pages drained without a status.
        scan = dict(group=group, rows=rows, active=active, bases=bases, preds=preds, lost=lost, source=None)
        self.last_scan = group
        if lost:
            self.frame(0, b"", False, False, 0, gap=True)
            self.unrevealed.append(scan)
        else:
            self.reading = scan
            self.frame(0, b"".join(w.to_bytes(8, "little") for w in words), True, True, 0)
            self.reading = None
            self.last_read = scan
        if offered:
            self.scans.append(scan)
        else:
            self.unread.append(group)

    def lost_frame(self):
        self.frame(0, b"", False, False, 0, gap=True)

    def register(self, words):
        self.frame(0, b"".join(w.to_bytes(8, "little") for w in words), True, True, 0)
        self.regs.append(words)

    def write(self, path):
        # header: vc 3:0, gap 4, words 10:5, first 11, last 12, tag or last scan id 28:13, and for
        # a marker its count 33:29 and whether an idle frame wrote it 34
        lines = []
        for f in self.frames:
            payload = f["payload"] + bytes(256 - len(f["payload"]))
            header = f["vc"] | f["gap"] << 4 | (len(f["payload"]) // 8) << 5 | f["first"] << 11 \
                | f["last"] << 12 | f["tag"] << 13 | f["count"] << 29 | f["named"] << 34
            lines.append(f"{header:032x}")
            for r in range(16):
                lines.append(f"{int.from_bytes(payload[16 * r:16 * r + 16], 'little'):032x}")
        lines.append(f"{0xF:032x}")
        path.write_text("\n".join(lines) + "\n")


def expected_pages(chunk):
    return [(0 if p["kind"] == 0 else 1, p["index"], p["group"], p["status"], p["last"],
             None if p["deflate"] and not p["body"] else len(p["body"]),
             None if p["deflate"] and not p["body"] else zlib.crc32(p["body"])) for p in chunk["pages"]]


def column_plan(case, column, problems):
    """Row groups of one column in the order of their scans. A lost row group is on every column."""
    plan = []
    for scan in case.scans:
        if scan["lost"]:
            plan.append(dict(group=scan["group"], pages=[], fault=("lost", None, None), status=ST_GAP,
                             statuses={ST_GAP}))
        else:
            plan += [chunk for chunk in case.chunks.get(column, []) if chunk["group"] == scan["group"]]
    lost = {scan["group"] for scan in case.scans if scan["lost"]}
    placed = {chunk["group"] for chunk in plan} | lost | set(case.unread)
    stray = [chunk["group"] for chunk in case.chunks.get(column, []) if chunk["group"] not in placed]
    if stray:
        problems.append(f"column {column}: chunks of row groups without a scan {stray}")
    return plan


def same(got, want):
    return len(got) == len(want) and all(
        all(w is None or g == w for g, w in zip(a, b)) for a, b in zip(got, want))


def check(case, log):
    problems = []
    lines = log.splitlines()
    end = [l for l in lines if l.startswith("END")]
    if not end:
        return ["no END line in the log"]
    tb_errors = int(end[0].split()[1])
    if tb_errors:
        problems.append(f"testbench reported {tb_errors} errors")
    # A random case checks only that everything ends, that every scan command sent is taken once,
    # and that every lost row group gets one scan. Without a link outage each lost row group also
    # gets its chunk abort on every column and no other page.
    if case.loose:
        scans = [tuple(map(int, l.split()[1:])) for l in lines if l.startswith("SCAN")]
        taken = [s[0] for s in scans]
        missing = [s["group"] for s in case.scans if s["group"] not in taken]
        twice = sorted({g for g in taken if taken.count(g) > 1})
        lost = {s["group"] for s in case.scans if s["lost"]}
        wrong = [s for s in scans if s[0] in lost and s[1:3] != (1, 15)]
        problems += [f"scan commands never taken: {missing}"] if missing else []
        problems += [f"row groups taken twice: {twice}"] if twice else []
        problems += [f"scans of lost row groups {wrong}"] if wrong else []
        if "link_down_at" not in case.knobs:
            lost_pages = {}
            for line in lines:
                fields = line.split()
                if fields[0] == "PAGE" and int(fields[4]) in lost:
                    lost_pages.setdefault((int(fields[1]), int(fields[4])), []).append(tuple(map(int, fields[2:8])))
            for group in sorted(lost):
                for c in range(4):
                    got = lost_pages.get((c, group), [])
                    if len(got) != 1 or (got[0][0], got[0][3]) != (KIND_ABORT, ST_GAP):
                        problems.append(f"column {c} lost row group {group}: pages {got}")
        return problems
    pages = {c: [] for c in range(4)}
    scans, preds, regs = [], [], []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PAGE":
            c, kind, index, group, status, last, length = map(int, fields[1:8])
            pages[c].append((kind, index, group, status, last, length, int(fields[8], 16)))
        elif fields[0] == "SCAN":
            scans.append(tuple(map(int, fields[1:])))
        elif fields[0] == "PRED":
            preds.append(tuple(map(int, fields[1:])))
        elif fields[0] == "REG":
            regs.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif fields[0] not in ("RATE", "END", "WINDOW", "STAGE", "WAIT", "QUIET", "LOST", "ALIGN", "TAIL"):
            problems.append(f"unparsed line: {line}")

    # The scan of a lost row group has one row on every column, values mode without an output
    # column and an empty truth table, and the other fields of the scan command read after it.
    if len(scans) != len(case.scans) or len(preds) != 4 * len(scans):
        problems.append(f"scans {scans} for {len(case.scans)} scan commands")
    for n, (s, got) in enumerate(zip(case.scans, scans)):
        # a lost scan found before any scan command was read has no fields to compare
        source = s["source"] if s["lost"] else s
        if source is None:
            if got[:7] != (s["group"], 1, 15, 0, 1, 0, 0):
                problems.append(f"scan {got} of lost row group {s['group']}")
            continue
        want_preds = [(c, p["lower"], p["upper"], p["signed"], p["lower_enable"], p["upper_enable"],
                       p["set_enable"], p["size"], p["sets"][0], p["sets"][7]) for c, p in enumerate(source["preds"])]
        if s["lost"]:
            want = (s["group"], 1, 15, 0, 1, 0, 0) + tuple(source["bases"][3:6])
        else:
            want = (s["group"], s["rows"], s["active"], 5, 1, 2, 0xBEEF) + tuple(s["bases"][3:6])
        if got != want:
            problems.append(f"scan {got} != {want}")
        if preds[4 * n:4 * n + 4] != want_preds:
            problems.append(f"predicate fields of scan {s['group']} differ")
    want_regs = [(int(k == 0), int(k == len(w) - 1), x) for w in case.regs for k, x in enumerate(w)]
    if regs != want_regs:
        problems.append(f"register words {regs} != {want_regs}")
    # scans taken (S) and register messages passed on (R), in the order they happened
    order = "".join("S" if l.startswith("SCAN") else "R" for l in lines if l.startswith(("SCAN", "REG 1")))
    if case.order is not None and order != case.order:
        problems.append(f"order {order} != {case.order}")

    for c in range(4):
        seen = list(pages[c])
        for chunk in column_plan(case, c, problems):
            want = expected_pages(chunk)
            # a row group that may end whole or with a chunk abort of status 1
            whole = chunk["fault"] is None or chunk["fault"][0] == "either"
            if whole and (chunk["fault"] is None or same(seen[:len(want)], want)):
                got, seen = seen[:len(want)], seen[len(want):]
                if not same(got, want):
                    problems.append(f"column {c} group {chunk['group']}: {got} != {want}")
                continue
            # every column gets one kind 15 page for a lost row group, whose own pages are drained
            if chunk["fault"][0] == "lost":
                if not seen or (seen[0][0], seen[0][2], seen[0][3]) != (KIND_ABORT, chunk["group"], ST_GAP):
                    problems.append(f"column {c} group {chunk['group']}: no kind 15 page of the lost row group")
                else:
                    seen = seen[1:]
                continue
            k = chunk["fault"][1]
            status = chunk["status"]
            # an inf reset may find a column with no page on an engine, while every column is
            # inside its chunk when the link goes down and must abort
            if chunk["fault"][0] == "reset":
                if not any(p[0] == KIND_ABORT for p in seen[:len(want) + 1]):
                    got, seen = seen[:len(want)], seen[len(want):]
                    if not same(got, want):
                        problems.append(f"column {c} group {chunk['group']}: {got} != {want}")
                    continue
            if chunk["fault"][0] in ("reset", "link", "parity"):
                k = len(want)
            abort = [n for n, p in enumerate(seen) if p[0] == KIND_ABORT]
            if not abort:
                problems.append(f"column {c} group {chunk['group']}: no chunk abort")
                continue
            got, seen = seen[:abort[0] + 1], seen[abort[0] + 1:]
            last = got[-1]
            if last[2] != chunk["group"] or last[3] not in chunk["statuses"]:
                problems.append(f"column {c}: abort {last} for group {chunk['group']} status {status}")
            status = last[3]
            complete = got[:-1]
            if complete and complete[-1][3] == status:
                partial = complete.pop()
                ref = chunk["pages"][partial[1]]["body"] if partial[1] < len(chunk["pages"]) else b""
                if partial[1] != len(complete) or partial[5] > len(ref) \
                        or zlib.crc32(ref[:partial[5]]) != partial[6]:
                    problems.append(f"column {c}: bad partial page {partial}")
            if not same(complete, want[:len(complete)]) or not (k - 1 <= len(complete) <= k or chunk["fault"][0] in ("reset", "link", "parity")):
                problems.append(f"column {c} group {chunk['group']}: pages before the abort {complete}")
        if seen:
            problems.append(f"column {c}: unexpected pages {seen}")
    return problems


def source_paths(rtl):
    return [Path(rtl) / s[len("rtl/sched/"):] if rtl and s.startswith("rtl/sched/") else ROOT / s for s in SOURCES]


def lint(rtl):
    command = ["verilator", "--lint-only", "-Wall", str(HERE / "waivers.vlt"), "--top-module", "page_scheduler"]
    command += [str(p) for p, s in zip(source_paths(rtl), SOURCES) if s.startswith("rtl/")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    return [l for l in output.splitlines() if l.startswith("%")] + ([] if result.returncode == 0 else ["lint failed"])


def build(args, real=False):
    BUILD.mkdir(parents=True, exist_ok=True)
    obj = BUILD / ("obj_real" if real else "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "sched_tb", "-CFLAGS", "-O2", "--Mdir", str(obj), "-o", "sched_tb"]
    command += args.define
    paths = source_paths(args.rtl)
    if real:
        command.append("-DREAL_ENGINE")
        paths = paths[:-1] + sorted((ROOT / "rtl" / "inflate").glob("*.sv")) + paths[-1:]
    command += [str(p) for p in paths]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        print(result.stdout[-4000:], result.stderr[-4000:])
        return False
    return True


def verdict(name, problems):
    print(f"{'FAIL' if problems else 'PASS'} {name}")
    for p in problems[:12]:
        print(f"  {p[:300]}")
    return not problems


# Directed plans of the control channel's enumeration (events as in control_tb.sv) and the scans
# taken, each an id and whether it is a lost row group's
def lost_ids(first, last):
    return [(group & 0xFFFF, 1) for group in range(first, last + 1)]


CONTROL_PLANS = {
    "lost_one": ("S 4 G 1 S 6", [(4, 0), *lost_ids(5, 5), (6, 0)]),
    "lost_three": ("S 4 G 3 S 8", [(4, 0), *lost_ids(5, 7), (8, 0)]),
    "lost_fifteen": ("S 4 G 15 S 20", [(4, 0), *lost_ids(5, 19), (20, 0)]),
    "lost_sixteen": ("S 4 G 16 S 21", [(4, 0), *lost_ids(5, 20), (21, 0)]),
    "lost_beyond_count": ("S 4 G 2 S 8", [(4, 0), (8, 0)]),
    "lost_none": ("S 4 G 2 S 5", [(4, 0), (5, 0)]),
    "wrap_at_scan": ("S 65533 G 2 S 0", [(65533, 0), *lost_ids(65534, 65535), (0, 0)]),
    "wrap_inside_loss": ("S 65534 G 2 S 1", [(65534, 0), *lost_ids(65535, 65536), (1, 0)]),
    "first_after_card_reset": ("G 1 S 1", [*lost_ids(0, 0), (1, 0)]),
    "card_reset_then_lost": ("S 7 C G 1 S 1", [(7, 0), *lost_ids(0, 0), (1, 0)]),
    "card_reset_outlasted": ("S 7 R G 1 S 1", [(7, 0), *lost_ids(0, 0), (1, 0)]),
    "dec_reset_after_card_reset": ("S 7 C D G 1 S 1", [(7, 0), *lost_ids(0, 0), (1, 0)]),
    "first_beyond_count": ("G 1 S 5", [(5, 0)]),
    "dec_reset_forgets_id": ("S 7 D G 1 S 9 G 1 S 11", [(7, 0), (9, 0), *lost_ids(10, 10), (11, 0)]),
    "dec_reset_clears_count": ("S 7 G 1 Q D S 9", [(7, 0), (9, 0)]),
    "count_since_read": ("G 2 S 3 S 5", [(3, 0), (5, 0)]),
    "several_markers": ("S 4 G 1 G 2 S 8", [(4, 0), *lost_ids(5, 7), (8, 0)]),
    "count_saturates": ("S 0" + " G 15" * 18 + " S 256", [(0, 0), *lost_ids(1, 255), (256, 0)]),
    # lost scans found from the last scan id of an idle frame's marker or a slot's tag
    "last_two_idle": ("S 4 X 5 X 6 I", [(4, 0), *lost_ids(5, 6)]),
    "idle_then_scan": ("S 4 X 5 X 6 I S 7", [(4, 0), *lost_ids(5, 6), (7, 0)]),
    "idle_sixteen": ("S 4" + "".join(f" X {n}" for n in range(5, 21)) + " I S 21", [(4, 0), *lost_ids(5, 20), (21, 0)]),
    "register_reveals": ("S 4 X 5 W", [(4, 0), *lost_ids(5, 5)]),
    "register_then_scan": ("S 4 X 5 W S 6", [(4, 0), *lost_ids(5, 5), (6, 0)]),
    "every_slot_reveals": ("S 4 X 5 V X 6 U X 7 E X 8 H 9 X 10 W S 11", [(4, 0), *lost_ids(5, 10), (11, 0)]),
    "lost_register_alone": ("S 4 M W S 5", [(4, 0), (5, 0)]),
    "lost_register_idle": ("S 4 M M I S 5", [(4, 0), (5, 0)]),
    "register_then_lost": ("S 4 X 5 M W S 6", [(4, 0), *lost_ids(5, 5), (6, 0)]),
    "idle_while_held": ("S 4 P 60 B S 5 X 6 X 7 I P 50 S 8 P 50 F", [(4, 0), (5, 0), *lost_ids(6, 7), (8, 0)]),
    "finds_merged": ("S 4 P 60 B S 5 X 6 I P 30 X 7 X 8 W P 30 S 9 P 30 F", [(4, 0), (5, 0), *lost_ids(6, 8), (9, 0)]),
    "idle_finds_merged": ("S 4 P 60 B S 5 X 6 I P 30 X 7 I P 30 S 8 P 30 F", [(4, 0), (5, 0), *lost_ids(6, 7), (8, 0)]),
    "find_while_offered": ("S 4 P 60 B X 5 X 6 S 7 P 30 X 8 I P 30 S 9 P 30 F",
                           [(4, 0), *lost_ids(5, 6), (7, 0), *lost_ids(8, 8), (9, 0)]),
    "queue_past_255": ("S 4 P 60 B S 5" + " G 15" * 14 + " N 205 1 P 30" + " G 15" * 7 + " N 305 1 P 30 S 306 P 30 F",
                       [(4, 0), (5, 0), *lost_ids(6, 305), (306, 0)]),
    "beyond_count_idle": ("S 4 N 7 2 S 8", [(4, 0), (8, 0)]),
    "beyond_count_register": ("S 4 G 1 T 6 W S 7", [(4, 0), (7, 0)]),
    "count_restarts": ("S 4 G 2 W T 6 W S 7", [(4, 0), (7, 0)]),
    "wrap_idle": ("S 65534 X 65535 X 0 I S 1", [(65534, 0), *lost_ids(65535, 65536), (1, 0)]),
    "wrap_register": ("S 65535 X 0 W S 1", [(65535, 0), *lost_ids(0, 0), (1, 0)]),
    "card_reset_idle_none": ("S 7 C M I S 0", [(7, 0), (0, 0)]),
    "card_reset_idle_lost": ("S 7 C X 0 I S 1", [(7, 0), *lost_ids(0, 0), (1, 0)]),
    "dec_reset_first_register": ("S 7 D X 8 W S 9", [(7, 0), (9, 0)]),
    "dec_reset_first_idle": ("S 7 D X 8 I X 9 I S 10", [(7, 0), *lost_ids(9, 9), (10, 0)]),
    "dec_reset_owed": ("S 4 P 60 B S 5 X 6 X 7 I P 30 K F X 8 W X 9 W S 10", [(4, 0), *lost_ids(9, 9), (10, 0)]),
    "dec_reset_offered": ("S 4 P 60 B X 5 X 6 W P 30 K F S 7 X 8 I", [(4, 0), (7, 0), *lost_ids(8, 8)]),
    # a dec reset behind the register write that asked for it, whose tag is the last id sent
    "dec_reset_write_idle": ("S 7 W D X 8 I", [(7, 0), *lost_ids(8, 8)]),
    "dec_reset_write_flush": ("S 4 P 60 B S 5 S 6 W P 100 K F M M X 7 I", [(4, 0), *lost_ids(7, 7)]),
    # a scan command too short to be read fails its own row group once, whatever else was lost
    "short_alone": ("S 4 H 5 S 6", [(4, 0), *lost_ids(5, 5), (6, 0)]),
    "short_after_loss": ("S 4 M H 5 S 6", [(4, 0), *lost_ids(5, 5), (6, 0)]),
    "short_after_lost_scan": ("S 4 X 5 H 6 S 7", [(4, 0), *lost_ids(5, 6), (7, 0)]),
    "short_then_loss": ("S 4 H 5 M I S 6", [(4, 0), *lost_ids(5, 5), (6, 0)]),
    # lost scans found before the first scan command read after a card reset
    "card_reset_fields_register": ("S 7 C X 0 X 1 W S 2", [(7, 0), *lost_ids(0, 1), (2, 0)]),
    "card_reset_fields_short": ("S 7 C H 0 S 1", [(7, 0), *lost_ids(0, 0), (1, 0)]),
}

# plans whose lost scans come before any scan command is read after the card reset, and the
# number of them whose bases the testbench checks to be 0
CONTROL_ZERO_BASES = {"card_reset_idle_lost": 1, "card_reset_fields_register": 2, "card_reset_fields_short": 1}

# the random runs of sched_control: slots, seed, percentage of scan commands and register
# messages lost, percentage of arrivals that are idle frames, and cycles between dec resets
CONTROL_STRESS = ((4, 1, 0, 0, 0), (16, 2, 0, 0, 0), (16, 3, 10, 5, 0), (4, 4, 20, 10, 3000),
                  (16, 5, 30, 10, 5000))


def control_stress(args):
    """sched_control alone on a VC 0 partition model, random ports, order and progress checks,
    and the directed enumeration plans."""
    obj = BUILD / "obj_control"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "control_tb", "-CFLAGS", "-O2", "--Mdir", str(obj), "-o", "control_tb"]
    command += args.define + [str(p) for p in source_paths(args.rtl)[:1]]
    command += [str(p) for p, s in zip(source_paths(args.rtl), SOURCES) if s.endswith("sched_control.sv")]
    command.append(str(HERE / "control_tb.sv"))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        return [("control_stress", ["build failed"] + result.stderr.splitlines()[-8:])]
    out = []
    for capacity, seed, lose, idle, resets in CONTROL_STRESS:
        name = f"control_stress {capacity} slots" + (f", {lose} % of frames lost" if lose else "") \
            + (f", dec resets every {resets} cycles" if resets else "")
        if args.names and "control_stress" not in args.names:
            continue
        result = run_control(obj, [f"+capacity={capacity}", "+cycles=2000000", f"+lose={lose}", f"+idle={idle}",
                                   f"+resets={resets}", f"+verilator+seed+{seed}"])
        lines = result.splitlines()
        problems = [l for l in lines if "ERROR" in l][:10]
        end = [l.split() for l in lines if l.startswith("END")]
        loss = [l.split() for l in lines if l.startswith("LOSS")]
        if not end or not loss:
            problems.append("no END or LOSS line")
        else:
            errors, cycles, regs, scans, reg_longest, scan_longest = map(int, end[0][1:])
            lost, named, excused, reset_count, early = map(int, loss[0][1:])
            print(f"  {name}: {regs} register messages, {scans} scans in {cycles} cycles, "
                  f"longest waits {reg_longest} and {scan_longest} cycles, {lost} lost scans offered, "
                  f"{named} of them found at a slot other than a scan command and {early} lost after a "
                  f"dec reset ahead of any slot with an id, {excused} ids flushed or lost across "
                  f"{reset_count} dec resets")
            if not regs or not scans:
                problems.append("no register message or no scan went through")
            if lose and (not lost or not named):
                problems.append("no lost scan was offered, or none was found at a slot other than a scan command")
            if resets and (not reset_count or not excused):
                problems.append("no dec reset, or none flushed a scan command")
            if resets and lose and not early:
                problems.append("no scan command lost right after a dec reset was offered")
        out.append((name, problems))
    for plan_name, (plan, want) in CONTROL_PLANS.items():
        name = f"control_{plan_name}"
        if args.names and name not in args.names and "control_stress" not in args.names:
            continue
        path = BUILD / f"{name}.plan"
        path.write_text(plan + "\n")
        lines = run_control(obj, [f"+plan={path}", "+cycles=200000"]).splitlines()
        problems = [l for l in lines if "ERROR" in l][:10]
        got = [tuple(map(int, l.split()[1:])) for l in lines if l.startswith("TAKE")]
        if not any(l.startswith("END") for l in lines):
            problems.append("no END line")
        if got != want:
            problems.append(f"scans taken {got[:20]} != {want[:20]}")
        zero = [int(l.split()[1]) for l in lines if l.startswith("ZERO")]
        if plan_name in CONTROL_ZERO_BASES and zero != [CONTROL_ZERO_BASES[plan_name]]:
            problems.append(f"bases of {zero} lost scans checked, {CONTROL_ZERO_BASES[plan_name]} expected")
        out.append((name, problems))
    return out


def run_control(obj, plusargs):
    try:
        result = subprocess.run([str(obj / "control_tb"), *plusargs], capture_output=True, text=True, timeout=600)
        return result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return "ERROR simulator time-out"


def random_faults(c, rng, groups, masks, lost, lose_descriptor):
    """Scan commands and pages of random row groups, each column with at most one gap, tag or
    index fault. A lost row group has no fault of its own, or with lose_descriptor a gap on one
    column at times."""
    for group, mask in zip(groups, masks):
        c.scan_command(group, 5000, mask, lost=group in lost)
    c.scan_command(groups[-1] + 1, 0, 0)
    for group, mask in zip(groups, masks):
        streams = []
        columns = [col for col in range(4) if mask >> col & 1]
        victim = rng.choice(columns) if lose_descriptor else None
        for col in columns:
            count = rng.randint(1, 4)
            sizes = [rng.randint(50, 1500) for _ in range(count)]
            draw = rng.random()
            fault = None
            if group in lost:
                if col == victim and rng.random() < 0.6:
                    fault = ("gap", rng.randrange(count), 0)
            elif draw < 0.15:
                fault = ("gap", rng.randrange(count), 0)
            elif draw < 0.25:
                fault = ("tag", rng.randrange(count), 0)
            elif draw < 0.3 and count > 2:
                fault = ("index", 1, 0)
            streams.append(c.chunk(col, group, sizes, deflate=rng.choice([0.0, 0.5, 1.0]), fault=fault,
                                   full=rng.random() < 0.5))
        c.interleave(streams)


def cases():
    out = []

    c = Case("stored", 1)
    c.scan_command(1, 5000, 0xF)
    streams = []
    for col in range(4):
        sizes = [c.rng.randint(0, 3000) for _ in range(c.rng.randint(3, 6))]
        sizes[1] = 0
        streams.append(c.chunk(col, 1, sizes, dictionary=col == 1, full=col % 2 == 0))
    c.interleave(streams)
    c.knobs = dict(ready=60, arrive=50)
    out.append(c)

    c = Case("deflate", 2)
    c.scan_command(2, 5000, 0xF)
    streams = []
    for col in range(4):
        sizes = [c.rng.randint(1, 2500) for _ in range(c.rng.randint(4, 7))]
        streams.append(c.chunk(col, 2, sizes, deflate=0.7, full=col != 3, bad_crc=(1,) if col == 0 else (),
                               bad_size=(2,) if col == 2 else ()))
    c.interleave(streams)
    c.knobs = dict(ready=70, arrive=60, engine=60)
    out.append(c)

    # four deflate columns with different page sizes and lanes held within 512 bytes of each other
    c = Case("grant_rule", 3)
    c.scan_command(3, 5000, 0xF)
    streams = []
    for col, size in enumerate((300, 1100, 2600, 700)):
        count = 15600 // size
        streams.append(c.chunk(col, 3, [size] * count, deflate=1.0))
    c.interleave(streams)
    c.knobs = dict(ready=100, arrive=100, engine=70, couple=512,
                   **{f"total{col}": (15600 // size) * size for col, size in enumerate((300, 1100, 2600, 700))})
    out.append(c)

    c = Case("gaps", 4)
    c.scan_command(4, 5000, 0xF)
    c.scan_command(5, 5000, 0xF)
    first, second = [], []
    for col in range(4):
        sizes = [c.rng.randint(600, 2000) for _ in range(5)]
        fault = [("gap", 2, 1), ("gap", 3, 0), ("gap", 0, 2), None][col]
        first.append(c.chunk(col, 4, sizes, deflate=0.5 if col != 2 else 1.0, fault=fault))
        second.append(c.chunk(col, 5, [c.rng.randint(1, 1500) for _ in range(3)], deflate=0.5))
    c.interleave(first)
    c.interleave(second)
    c.knobs = dict(ready=80, arrive=70, engine=80)
    out.append(c)

    c = Case("tags", 5)
    c.scan_command(6, 5000, 0xF)
    c.scan_command(7, 5000, 0xF)
    first, second = [], []
    for col in range(4):
        sizes = [c.rng.randint(600, 2000) for _ in range(4)]
        fault = [("tag", 1, 2), ("tag", 2, 0), ("index", 2, 0), None][col]
        first.append(c.chunk(col, 6, sizes, deflate=0.5, fault=fault))
        second.append(c.chunk(col, 7, [c.rng.randint(1, 1500) for _ in range(3)], deflate=0.5))
    c.interleave(first)
    c.interleave(second)
    c.knobs = dict(ready=80, arrive=70, engine=80)
    out.append(c)

    c = Case("empty", 11)
    c.scan_command(16, 5000, 0x3)
    c.interleave([c.chunk(0, 16, [0, 40, 0, 0, 300, 0], deflate=1.0), c.chunk(1, 16, [0, 0, 17, 0], deflate=0.0)])
    c.knobs = dict(ready=70, arrive=70, engine=70)
    out.append(c)

    c = Case("control", 6)
    c.register([1 | 0x40 << 32, 0x1234_5678_9ABC_DEF0])
    c.frame(0, (9).to_bytes(8, "little") * 3, True, True, 0)
    c.register([2 | 0x44 << 32])
    c.scan_command(8, 77, 0x3)
    c.register([1 | 0x48 << 32, 1, 2, 3, 4])
    streams = [c.chunk(col, 8, [c.rng.randint(1, 800) for _ in range(3)], deflate=0.5) for col in range(2)]
    c.interleave(streams)
    c.knobs = dict(ready=50, arrive=40)
    out.append(c)

    # register messages behind scan commands that wait for the first row group, whose pages are
    # held back for 3,000 cycles
    c = Case("behind_scan", 21)
    c.scan_command(40, 5000, 0x3)
    c.scan_command(41, 5000, 0x3)
    c.register([1 | 0x02 << 8 | 1 << 32])
    c.register([2 | 0x03 << 8])
    c.scan_command(42, 5000, 0x3)
    c.register([2 | 0x0106 << 8, 5, 6])
    c.register([1 | 0x07 << 8])
    for group in (40, 41, 42):
        c.interleave([c.chunk(col, group, [c.rng.randint(1, 600) for _ in range(2)], deflate=0.5) for col in range(2)])
    c.knobs = dict(ready=70, arrive=70, hold_mask=0x1FE, hold_until=3000)
    c.order = "SRRRRSS"
    out.append(c)

    # four scan commands wait in the receive partition and one in the scan registers, with register
    # messages, a frame of no message and an empty frame between them, until the partition is full
    c = Case("many_waiting", 22)
    for group in range(50, 56):
        c.scan_command(group, 5000, 0x1)
        c.register([2 | (0x0100 + group) << 8])
        if group == 51:
            c.frame(0, (9).to_bytes(8, "little"), True, True, 0)
        if group == 53:
            c.frame(0, b"", True, True, 0)
        c.register([1 | 0x07 << 8, group])
        if group != 55:
            c.register([2 | 0x04 << 8])
    for group in range(50, 56):
        c.interleave([c.chunk(0, group, [c.rng.randint(1, 300)], deflate=0.5)])
    c.knobs = dict(ready=70, arrive=70, hold_mask=0x1FE, hold_until=4000)
    c.order = "S" + "R" * 17 + "S" * 5
    out.append(c)

    # scan commands, register messages and frames of no message in a random mix, arriving slowly
    # on VC 0 while row groups end at random times
    c = Case("control_mix", 23)
    for group in range(60, 72):
        c.scan_command(group, 5000, 0x3)
        for _ in range(c.rng.randint(0, 6)):
            kind = c.rng.random()
            if kind < 0.1:
                c.frame(0, b"", True, True, 0)
            elif kind < 0.2:
                c.frame(0, (9).to_bytes(8, "little"), True, True, 0)
            else:
                c.register([c.rng.choice([1, 2]) | c.rng.getrandbits(16) << 8 | c.rng.getrandbits(32) << 32]
                           + [c.rng.getrandbits(64) for _ in range(c.rng.randint(0, 3))])
    for group in range(60, 72):
        c.interleave([c.chunk(col, group, [c.rng.randint(1, 1200) for _ in range(c.rng.randint(1, 3))], deflate=0.3)
                      for col in range(2)])
    c.knobs = dict(ready=60, arrive=40, control=3, engine=70)
    out.append(c)

    c = Case("groups", 7)
    for group in (9, 10, 11):
        c.scan_command(group, 5000, 0xF)
    for group in (9, 10, 11):
        streams = []
        for col in range(4):
            sizes = [c.rng.randint(0, 1800) for _ in range(c.rng.randint(1, 4))]
            streams.append(c.chunk(col, group, sizes, deflate=0.4, dictionary=group == 10, full=False))
        c.interleave(streams)
    c.knobs = dict(ready=40, arrive=30, engine=50)
    out.append(c)

    # inf reset alone while every column has deflate pages in flight, then a clean row group
    c = Case("inf_reset", 10)
    c.scan_command(14, 5000, 0xF)
    c.scan_command(15, 5000, 0xF)
    first, second = [], []
    for col in range(4):
        first.append(c.chunk(col, 14, [c.rng.randint(800, 2500) for _ in range(6)], deflate=0.8,
                             fault=("reset", None, None)))
        second.append(c.chunk(col, 15, [c.rng.randint(100, 1500) for _ in range(3)], deflate=0.8))
    c.interleave(first)
    c.interleave(second)
    c.knobs = dict(ready=90, arrive=90, engine=50, inf_reset_at=700)
    out.append(c)

    # link down in mid-traffic fails the pages in flight with status 2, then a clean row group
    c = Case("link_down", 14)
    c.scan_command(19, 5000, 0xF)
    c.scan_command(20, 5000, 0xF)
    first, second = [], []
    for col in range(4):
        first.append(c.chunk(col, 19, [c.rng.randint(800, 2500) for _ in range(6)], deflate=0.5,
                             fault=("link", None, None)))
        second.append(c.chunk(col, 20, [c.rng.randint(100, 1500) for _ in range(3)], deflate=0.5))
    c.interleave(first)
    c.interleave(second)
    c.knobs = dict(ready=90, arrive=90, engine=60, link_down_at=600)
    out.append(c)

    # the inflate engine of rtl/inflate, only with --real-engine
    c = Case("real_engine", 12)
    c.scan_command(17, 5000, 0xF)
    c.interleave([c.chunk(col, 17, [c.rng.randint(200, 3000) for _ in range(4)], deflate=0.8, compress=True)
                  for col in range(4)])
    c.knobs = dict(ready=80, arrive=80)
    c.real = True
    out.append(c)

    c = Case("rate_one", 8)
    c.scan_command(12, 5000, 0x1)
    c.interleave([c.chunk(0, 12, [8192] * 6)])
    c.knobs = dict(ready=100, arrive=100)
    out.append(c)

    c = Case("rate_four", 9)
    c.scan_command(13, 5000, 0xF)
    c.interleave([c.chunk(col, 13, [4096] * 4) for col in range(4)])
    c.knobs = dict(ready=100, arrive=100)
    out.append(c)

    # four deflate columns through the identity engines, whose output is their input, so the
    # feed serializers carry every byte that the lanes take
    c = Case("rate_deflate", 13)
    c.scan_command(18, 5000, 0xF)
    c.interleave([c.chunk(col, 18, [4096] * 4, deflate=1.0) for col in range(4)])
    c.knobs = dict(ready=100, arrive=100, engine=100)
    out.append(c)
    # a drain after a lost frame frees slots while other vcs' last rows land, lanes stalling
    c = Case("discard_race", 19)
    c.scan_command(27, 5000, 0xF)
    c.scan_command(28, 5000, 0xF)
    first, second = [], []
    for col in range(4):
        fault = [("gap", 1, 1), None, ("gap", 2, 0), None][col]
        first.append(c.chunk(col, 27, [c.rng.randint(200, 900) for _ in range(6)], deflate=0.3, fault=fault,
                             full=False))
        second.append(c.chunk(col, 28, [c.rng.randint(100, 700) for _ in range(4)], deflate=0.3, full=False))
    c.interleave(first)
    c.interleave(second)
    c.knobs = dict(ready=60, arrive=80, engine=70)
    out.append(c)

    # four stored columns of short frames, descriptor landings beside later-frame checks, and a
    # wrong tag on one column
    c = Case("short_frames", 20)
    c.scan_command(29, 5000, 0xF)
    c.scan_command(30, 5000, 0xF)
    first, second = [], []
    for col in range(4):
        first.append(c.chunk(col, 29, [c.rng.randint(300, 1200) for _ in range(5)], full=False,
                             fault=("tag", 2, 1) if col == 1 else None))
        second.append(c.chunk(col, 30, [c.rng.randint(100, 600) for _ in range(3)], full=False))
    c.interleave(first)
    c.interleave(second)
    c.knobs = dict(ready=85, arrive=95)
    out.append(c)

    # staging through rings of 100 words, so that full rings stall their engines
    c = Case("stage_small", 16)
    c.scan_command(22, 5000, 0xF, staging=(0x7FF00, 600))
    c.interleave([c.chunk(col, 22, [c.rng.randint(500, 4000) for _ in range(5)], deflate=0.9) for col in range(4)])
    c.knobs = dict(ready=70, arrive=90, engine=80, stage=60)
    out.append(c)

    # a parity error on a staged word fails its page with status 6; only column 1 stages
    c = Case("stage_parity", 17)
    c.scan_command(23, 5000, 0xF, staging=(0x100, 0x8000))
    c.scan_command(24, 5000, 0xF, staging=(0x100, 0x8000))
    first, second = [], []
    for col in range(4):
        first.append(c.chunk(col, 23, [c.rng.randint(1500, 3000) for _ in range(5)], deflate=float(col == 0),
                             fault=("parity", None, None) if col == 0 else None))
        second.append(c.chunk(col, 24, [c.rng.randint(100, 900) for _ in range(3)], deflate=0.5))
    c.interleave(first)
    c.interleave(second)
    c.knobs = dict(ready=90, arrive=90, engine=70, parity_at=20)
    out.append(c)

    # the SRAM unit is reset with staged words outstanding: their pages fail with status 9
    c = Case("stage_abort", 18)
    c.scan_command(25, 5000, 0xF, staging=(0x40000, 0x8000))
    c.scan_command(26, 5000, 0xF, staging=(0x40000, 0x8000))
    first, second = [], []
    for col in range(4):
        first.append(c.chunk(col, 25, [c.rng.randint(1500, 3000) for _ in range(5)], deflate=1.0,
                             fault=("reset", None, None)))
        second.append(c.chunk(col, 26, [c.rng.randint(100, 900) for _ in range(3)], deflate=0.5))
    c.interleave(first)
    c.interleave(second)
    c.knobs = dict(ready=90, arrive=90, engine=70, stage_abort_at=30)
    out.append(c)

    # Six engines at one byte a cycle of the inf clock on four columns of long pages: 450 MB/s is
    # 5.0 bytes a dec cycle, which needs the two look-ahead engines to stage. Without a staging area
    # only the four head engines drain, 3.33 bytes a cycle.
    for name, size in (("rate_stage", 0x10000), ("rate_unstaged", 0)):
        c = Case(name, 15)
        c.scan_command(21, 5000, 0xF, staging=(0x2000, size))
        c.interleave([c.chunk(col, 21, [12000] * 6, deflate=1.0) for col in range(4)])
        c.knobs = dict(ready=100, arrive=100, engine=100, literal=1, grand=4 * 6 * 12000)
        out.append(c)

    # Four deflate columns with the uneven page splits of a 48,000-row group, at a quarter of its
    # size, and the lanes coupled as the combiner couples them. The identity engines repeat every
    # byte four times, so that the staging engines offer more words than the write port takes.
    c = Case("stage_head_first", 40)
    splits = [[5489, 28213, 4427, 9871], [1367, 18292, 16056, 12285], [5046, 776, 12536, 29642],
              [1700, 19142, 14490, 12668]]
    splits = [[values // 4 for values in split] for split in splits]
    c.scan_command(96, 5000, 0xF, staging=(50000, 60000))
    c.interleave([c.chunk(col, 96, split, deflate=1.0, expand=4) for col, split in enumerate(splits)])
    c.knobs = dict(ready=100, arrive=100, engine=100, couple=256, expand=4, grand=4 * sum(map(sum, splits)),
                   **{f"total{col}": 4 * sum(split) for col, split in enumerate(splits)})
    out.append(c)

    # A chunk abort leaves both vcs of column 1 draining, and the descriptor frame of the next row
    # group's page 1 is lost on the vc that is still draining: the marker is a pending loss, and
    # the descriptor needed aborts the row group with status 1 once the vc has waited for the bound.
    c = Case("drain_gap", 21)
    c.scan_command(40, 5000, 0x1)
    c.scan_command(41, 5000, 0x1)
    c.interleave([c.chunk(0, 40, [c.rng.randint(300, 900) for _ in range(4)], fault=("tag", 2, 0))])
    c.interleave([c.chunk(0, 41, [c.rng.randint(300, 900), 1000], fault=("gap", 1, 0))])
    c.knobs = dict(ready=60, arrive=60)
    out.append(c)

    # Page 1's descriptor of row group 44 is lost on a vc still draining from row group 42, and
    # row group 45's own page 1 follows on that vc. Row group 44 fails, row group 45 is whole.
    c = Case("stolen_page", 22)
    for group in (42, 43, 44, 45):
        c.scan_command(group, 5000, 0x1)
    c.interleave([c.chunk(0, 42, [c.rng.randint(300, 900) for _ in range(2)], fault=("tag", 0, 0))])
    c.interleave([c.chunk(0, 43, [c.rng.randint(300, 900)])])
    c.interleave([c.chunk(0, 44, [c.rng.randint(300, 900) for _ in range(3)], fault=("gap", 1, 0),
                          also=(ST_MISSING,))])
    c.interleave([c.chunk(0, 45, [c.rng.randint(300, 900) for _ in range(3)])])
    c.knobs = dict(ready=60, arrive=60)
    out.append(c)

    # ten row groups back to back, every other one without page 1 on one column, so that a chunk
    # abort meets the next row group's page 0 already taken as the look-ahead page
    c = Case("look_ahead_abort", 23)
    groups = list(range(50, 60))
    columns = [0x1, 0x3, 0x7, 0xF, 0x5, 0xA, 0xF, 0x3, 0xC, 0xF]
    for group, mask in zip(groups, columns):
        c.scan_command(group, 5000, mask)
    for n, (group, mask) in enumerate(zip(groups, columns)):
        streams = []
        used = [col for col in range(4) if mask >> col & 1]
        for col in used:
            fault = ("index", 1, 0) if n % 2 and col == used[n // 2 % len(used)] else None
            streams.append(c.chunk(col, group, [c.rng.randint(100, 500) for _ in range(4)], deflate=0.3,
                                   fault=fault, full=False))
        c.interleave(streams)
    c.knobs = dict(ready=40, arrive=80, engine=80)
    out.append(c)

    # a gap inside row group 47's first page, a deflate page on a look-ahead engine while row
    # group 46's last page is still at the head, fails row group 47 alone
    c = Case("look_ahead_gap", 24)
    c.scan_command(46, 5000, 0x1)
    c.scan_command(47, 5000, 0x1)
    c.interleave([c.chunk(0, 46, [3000, 3000])])
    c.interleave([c.chunk(0, 47, [2000, 500], deflate=1.0, fault=("gap", 0, 1))])
    c.knobs = dict(ready=15, arrive=90, engine=90)
    out.append(c)

    # The first scan command after the card reset, of row group 0, is lost, and row group 1
    # follows. Row group 0 gets a scan of its own with a chunk abort of status 1 on every column,
    # and row group 1 is whole. In card_reset_outlasted the dec reset of the card reset ends 8
    # cycles after it, which must not clear the last id that the card reset set.
    for name, seed, tail in (("lost_scan", 25, 0), ("card_reset_outlasted", 50, 8)):
        c = Case(name, seed)
        c.scan_command(0, 150, 0x3, lost=True)
        c.scan_command(1, 150, 0x3)
        c.interleave([c.chunk(col, 0, [c.rng.randint(100, 600) for _ in range(2)], fault=("lost", None, None))
                      for col in range(2)])
        c.interleave([c.chunk(col, 1, [c.rng.randint(100, 600) for _ in range(2)]) for col in range(2)])
        c.knobs = dict(ready=70, arrive=70, **({"reset_tail": tail} if tail else {}))
        out.append(c)

    # the last scan command is lost, and a scan command of no column behind it brings its scan
    c = Case("lost_scan_closed", 26)
    c.scan_command(31, 150, 0x6)
    c.scan_command(32, 150, 0x6, lost=True)
    c.scan_command(33, 0, 0x0)
    c.interleave([c.chunk(col, 31, [c.rng.randint(100, 600) for _ in range(2)]) for col in (1, 2)])
    c.interleave([c.chunk(col, 32, [c.rng.randint(100, 600) for _ in range(2)], fault=("lost", None, None))
                  for col in (1, 2)])
    c.knobs = dict(ready=70, arrive=70)
    out.append(c)

    # Row group 0 is whole, and the scan commands of row group 1 (column 0, one page) and of row
    # group 2 (no column) are lost in one burst, after which the bridge sends only idle frames.
    # The first idle frame's marker counts two frames with last scan id 2, so both row groups get
    # their scan in id order and a chunk abort on every column, and row group 1's page is drained.
    # In lost_scan_last_page every frame of that page is lost too, and the idle frame brings a
    # marker on its vc as well.
    for name, seed, page_lost in (("lost_scan_last", 52, False), ("lost_scan_last_page", 53, True)):
        c = Case(name, seed)
        c.scan_command(0, 150, 0x1)
        c.scan_command(1, 150, 0x1, lost=True)
        c.scan_command(2, 0, 0x0, lost=True)
        c.interleave([c.chunk(0, 0, [c.rng.randint(100, 600) for _ in range(2)])])
        if page_lost:
            c.interleave([[[(vc_of(0, 0), b"", False, False, 0, True)]]])
        else:
            c.interleave([c.chunk(0, 1, [c.rng.randint(100, 600)], fault=("lost", None, None))])
        c.idle()
        c.knobs = dict(ready=70, arrive=70)
        out.append(c)

    # Row group 21's scan command is lost and found at the register read behind it, whose word 0
    # holds 30 in bits 31:16. Row group 22's page 0 waits at column 1's check meanwhile, and row
    # groups 22 and 23 must be whole.
    c = Case("lost_scan_register_word", 55)
    c.scan_command(20, 150, 0x1)
    c.scan_command(21, 150, 0x1, lost=True)
    c.register([2 | 30 << 16])
    c.scan_command(22, 150, 0x2)
    c.scan_command(23, 150, 0x3)
    c.interleave([c.chunk(0, 20, [c.rng.randint(300, 600) for _ in range(2)])])
    c.interleave([c.chunk(0, 21, [c.rng.randint(100, 300)], fault=("lost", None, None))])
    c.interleave([c.chunk(1, 22, [c.rng.randint(100, 300) for _ in range(2)])])
    c.interleave([c.chunk(col, 23, [c.rng.randint(100, 300) for _ in range(2)]) for col in range(2)])
    c.knobs = dict(ready=70, arrive=70)
    out.append(c)

    # Random row groups whose scan commands, the last one included, and register messages between
    # them are lost at random, with every page arriving. Nothing but idle frames follows the last
    # scan command, so the lost ones are found from the tags of later frames or the idle frame's
    # marker, and each lost row group gets its scan and chunk aborts in id order.
    for seed in range(6):
        rng = random.Random(700 + seed)
        c = Case(f"lost_idle{seed}", 700 + seed)
        groups = list(range(rng.randint(3, 7)))
        masks = [rng.choice([1, 2, 3, 5, 6, 7, 9, 10, 12, 15]) for _ in groups]
        lost = {g for g in groups if rng.random() < 0.35} or {groups[-1]}
        for group, mask in zip(groups, masks):
            c.scan_command(group, 5000, mask, lost=group in lost)
            draw = rng.random()
            if draw < 0.3:
                c.register([2 | rng.getrandbits(16) << 8])
            elif draw < 0.5:
                c.lost_frame()
        for group, mask in zip(groups, masks):
            c.interleave([c.chunk(col, group, [rng.randint(50, 1200) for _ in range(rng.randint(1, 3))],
                                  deflate=rng.choice([0.0, 0.5]), fault=("lost", None, None) if group in lost else None)
                          for col in range(4) if mask >> col & 1])
        c.idle()
        c.knobs = dict(ready=rng.randint(30, 100), arrive=rng.randint(30, 100), engine=rng.randint(40, 100))
        out.append(c)

    # Row group 11's scan command is lost, and the register read behind it carries last scan id 11,
    # so row group 11 gets its scan once row group 10's has been taken, with row group 10's fields.
    c = Case("lost_scan_register", 54)
    c.scan_command(10, 150, 0x3)
    c.scan_command(11, 150, 0x1, lost=True)
    c.register([2 | 0x44 << 32])
    c.interleave([c.chunk(col, 10, [c.rng.randint(100, 600) for _ in range(2)]) for col in range(2)])
    c.interleave([c.chunk(0, 11, [c.rng.randint(100, 600) for _ in range(2)], fault=("lost", None, None))])
    c.knobs = dict(ready=70, arrive=70)
    out.append(c)

    # Row group 61's scan command is lost, and its pages on column 1 arrive only after row group
    # 62's scan has been taken. Row group 61's scan goes ahead of row group 62's, its pages are
    # drained as they come, and row group 62 runs whole on both columns.
    c = Case("lost_scan_late", 28)
    c.scan_command(60, 150, 0x2)
    c.scan_command(61, 150, 0x1, lost=True)
    c.scan_command(62, 150, 0x3)
    c.interleave([c.chunk(1, 60, [c.rng.randint(100, 600) for _ in range(2)])])
    c.interleave([c.chunk(0, 61, [c.rng.randint(100, 600) for _ in range(2)], fault=("lost", None, None))])
    c.interleave([c.chunk(col, 62, [c.rng.randint(100, 600) for _ in range(2)]) for col in range(2)])
    c.knobs = dict(ready=70, arrive=70, hold_mask=0b110, hold_until=1500)
    out.append(c)

    # Two scan commands in a row are lost behind one gap marker, row group 64 on column 2 behind
    # row group 63's long pages and row group 65 on column 1, which is free. Both get their scans
    # in id order when the scan command of row group 66 is read.
    c = Case("lost_scan_pair", 29)
    c.scan_command(63, 5000, 0x2)
    c.scan_command(64, 150, 0x2, lost=True)
    c.scan_command(65, 150, 0x1, lost=True)
    c.scan_command(66, 0, 0x0)
    c.interleave([c.chunk(1, 63, [3000, 3000])])
    c.interleave([c.chunk(1, 64, [c.rng.randint(100, 600) for _ in range(2)], fault=("lost", None, None))])
    c.interleave([c.chunk(0, 65, [c.rng.randint(100, 600) for _ in range(2)], fault=("lost", None, None))])
    c.knobs = dict(ready=30, arrive=70)
    out.append(c)

    # A link recovery in mid-traffic fails row group 70 with status 2, and its frames sent during
    # the outage come back as one gap marker a vc, which the drain releases. Row group 71 follows
    # and is whole.
    c = Case("recovery_gaps", 30)
    c.scan_command(70, 5000, 0xF)
    c.scan_command(71, 5000, 0xF)
    first, second = [], []
    for col in range(4):
        pages = c.chunk(col, 70, [c.rng.randint(800, 2500) for _ in range(6)], deflate=0.5,
                        fault=("link", None, None))
        first.append(pages[:4] + [[(vc_of(col, k), b"", False, False, 0, True)] for k in (4, 5)])
        second.append(c.chunk(col, 71, [c.rng.randint(100, 1500) for _ in range(3)], deflate=0.5))
    c.interleave(first)
    c.interleave(second)
    c.knobs = dict(ready=90, arrive=90, engine=60, link_down_at=600)
    out.append(c)

    # Row group 73's abort drains both vcs of column 1 while vc 2 is held back, and a lost page 0
    # descriptor then aborts row group 74. Row group 73's frames on vc 2 are still released, so row
    # group 75 is whole.
    c = Case("stale_drain", 31)
    for group in (73, 74, 75):
        c.scan_command(group, 5000, 0x1)
    c.interleave([c.chunk(0, 73, [c.rng.randint(300, 900) for _ in range(4)], fault=("tag", 0, 0))])
    c.interleave([c.chunk(0, 74, [600, c.rng.randint(300, 900)], fault=("gap", 0, 0), also=(ST_MISSING,))])
    c.interleave([c.chunk(0, 75, [c.rng.randint(300, 900) for _ in range(3)])])
    c.knobs = dict(ready=60, arrive=60, hold_mask=0b100, hold_until=2500)
    out.append(c)

    # a gap inside row group 76's last page, at the head while row group 77's deflate page 0 is the
    # look-ahead page, fails row group 76 alone
    c = Case("head_gap_look", 32)
    c.scan_command(76, 5000, 0x1)
    c.scan_command(77, 5000, 0x1)
    c.interleave([c.chunk(0, 76, [3000, 3000], fault=("gap", 1, 3))])
    c.interleave([c.chunk(0, 77, [2000, 500], deflate=1.0)])
    c.knobs = dict(ready=15, arrive=90, engine=90)
    out.append(c)

    # a link recovery while row group 78's last page is at the head and row group 79's deflate page 0
    # is the look-ahead page fails both with status 2, and row group 80 is whole
    c = Case("link_look", 33)
    for group in (78, 79, 80):
        c.scan_command(group, 5000, 0x1)
    c.interleave([c.chunk(0, 78, [3000, 3000], fault=("link", None, None))])
    c.interleave([c.chunk(0, 79, [2000, 500, 700], deflate=1.0, fault=("link", None, None))])
    c.interleave([c.chunk(0, 80, [c.rng.randint(300, 900) for _ in range(3)])])
    c.knobs = dict(ready=15, arrive=90, engine=90, link_down_at=1500)
    out.append(c)

    # A register message is lost on vc 0, and row group 82's scan command arrives 10 us after its
    # pages: the row group is not taken as lost.
    c = Case("late_scan", 34)
    c.scan_command(81, 150, 0x1)
    c.lost_frame()
    c.scan_command(82, 150, 0x3)
    c.interleave([c.chunk(0, 81, [c.rng.randint(100, 600) for _ in range(2)])])
    c.interleave([c.chunk(col, 82, [c.rng.randint(100, 600) for _ in range(2)]) for col in range(2)])
    c.knobs = dict(ready=70, arrive=70, hold_mask=0b1, hold_from=2, hold_until=1000)
    out.append(c)

    # Row group 0's scan command and its page 0 descriptor are lost. Row group 0 gets its scan
    # ahead of row group 1's, and its abort drains the gap marker of its page 0 as a pending loss,
    # which row group 1's page 0 descriptor clears. Row groups 1 to 3 are whole.
    c = Case("lost_scan_gap", 35)
    c.scan_command(0, 150, 0x1, lost=True)
    for group in (1, 2, 3):
        c.scan_command(group, 150, 0x1)
    c.interleave([c.chunk(0, 0, [c.rng.randint(300, 600) for _ in range(2)], fault=("gap", 0, 0))])
    c.interleave([c.chunk(0, 1, [c.rng.randint(300, 600) for _ in range(2)])])
    c.interleave([c.chunk(0, group, [c.rng.randint(300, 600) for _ in range(3)]) for group in (2, 3)])
    c.knobs = dict(ready=70, arrive=70)
    out.append(c)

    # Row group 0's scan command and the one frame of its page 0 are lost, so nothing of it opens
    # a chunk. Its page 1 descriptor waits on vc 2 until row group 1's scan command arrives 30 us
    # later, which brings row group 0's scan, and is drained. Row group 1 is whole.
    c = Case("lost_scan_page1", 40)
    c.scan_command(0, 150, 0x1, lost=True)
    c.scan_command(1, 150, 0x1)
    c.interleave([c.chunk(0, 0, [c.rng.randint(100, 180), c.rng.randint(300, 600)], fault=("gap", 0, 0))])
    c.interleave([c.chunk(0, 1, [c.rng.randint(300, 600) for _ in range(2)])])
    c.knobs = dict(ready=70, arrive=70, hold_mask=0b111, hold_from=1, hold_until=2700)
    out.append(c)

    # Row group 130 fails on a wrong tag, and its drain of vc 1 takes the gap that stands for row
    # group 131's lost page 0 as a pending loss, which row group 132's page 0 clears. Row group
    # 131's scan command is lost as well, and its scan goes ahead of row group 132's. Its page 1
    # reaches vc 2 only once row group 132's chunk is open, where it is drained, and row group
    # 132 goes on whole.
    c = Case("lost_scan_chunk", 41)
    c.scan_command(130, 5000, 0x1)
    c.scan_command(131, 150, 0x1, lost=True)
    c.scan_command(132, 5000, 0x1)
    c.interleave([c.chunk(0, 130, [c.rng.randint(300, 600) for _ in range(2)], fault=("tag", 0, 0))])
    c.interleave([c.chunk(0, 131, [c.rng.randint(100, 180), c.rng.randint(300, 600)], fault=("gap", 0, 0))])
    c.interleave([c.chunk(0, 132, [3000, c.rng.randint(300, 600)])])
    c.knobs = dict(ready=40, arrive=70, hold_mask=0b100, hold_from=2, hold_until=3000)
    out.append(c)

    # Row group 0's scan command and every frame of its pages are lost in one burst with the link
    # up, so each vc of its columns holds one gap marker. Row group 1 is sent whole 30 us later,
    # and its scan command brings row group 0's. The drain of row group 0 releases the markers as
    # pending losses, which row group 1's page 0 descriptors clear, so row group 1 is whole.
    c = Case("lost_scan_whole", 45)
    c.scan_command(0, 150, 0x3, lost=True)
    c.scan_command(1, 150, 0x3)
    c.interleave([[[(vc_of(col, k), b"", False, False, 0, True)] for k in (0, 1)] for col in range(2)])
    c.interleave([c.chunk(col, 1, [c.rng.randint(100, 600) for _ in range(3)]) for col in range(2)])
    c.knobs = dict(ready=70, arrive=70, hold_mask=0b11111, hold_until=2700)
    out.append(c)

    # Three, four, seven and sixteen scan commands lost in one burst behind one marker, with every
    # page of their row groups arriving. Each lost row group gets one scan and one chunk abort on
    # every column, and the row groups before and after them are whole. Sixteen is every credit of
    # vc 0, as an idle frame can find.
    for count in (3, 4, 7, 16):
        for seed in (1, 2, 3):
            rng = random.Random(100 * count + seed)
            c = Case(f"lost_scan_burst{count}_{seed}", 100 * count + seed)
            groups = list(range(count + 3))
            masks = [rng.choice([1, 2, 3, 5, 6, 7, 9, 10, 12, 15]) for _ in groups]
            for group, mask in zip(groups, masks):
                c.scan_command(group, 5000, mask, lost=1 <= group <= count)
            for group, mask in zip(groups, masks):
                c.interleave([c.chunk(col, group, [rng.randint(50, 1200) for _ in range(rng.randint(1, 4))],
                                      deflate=rng.choice([0.0, 0.5]), full=rng.random() < 0.5)
                              for col in range(4) if mask >> col & 1])
            c.knobs = dict(ready=rng.randint(30, 100), arrive=rng.randint(30, 100), engine=rng.randint(40, 100))
            out.append(c)

    # Row group 32 on column 1 has page 0 as a descriptor frame and a body frame on vc 1, page 1 in
    # four frames on vc 2 with its descriptor frame lost, and page 2 in one frame on vc 1. The
    # marker at the head of vc 2 aborts row group 32 at its turn, in the cycle in which vc 1 enters
    # VC_BODY on the descriptor frame and requests its release. The drain of vc 1 must not read
    # its head while that release waits, so row group 33, right behind, is whole.
    c = Case("drain_release", 46)
    c.scan_command(32, 526, 0x1)
    c.scan_command(33, 142, 0x1)
    c.interleave([c.chunk(0, 32, [24, 789, 44], fault=("gap", 1, 0), cuts={0: [32]})])
    c.interleave([c.chunk(0, 33, [c.rng.randint(100, 180) for _ in range(3)], deflate=1.0)])
    c.knobs = dict(ready=100, arrive=100, engine=100, hold_mask=0b10, hold_until=200)
    out.append(c)

    # The mirror: page 1 of row group 34 starts with a descriptor frame on vc 2, and page 2's
    # descriptor frame is lost on vc 1, whose marker aborts row group 34 as vc 2 requests the
    # release of that frame. Row group 35's scan command comes after the abort and its pages
    # 100 us later, and row group 35 is whole.
    c = Case("drain_release_mirror", 47)
    c.scan_command(34, 333, 0x1)
    c.scan_command(35, 200, 0x1)
    c.interleave([c.chunk(0, 34, [96, 700, 560], fault=("gap", 2, 0), cuts={1: [32]})])
    c.interleave([c.chunk(0, 35, [c.rng.randint(100, 180) for _ in range(2)])])
    c.knobs = dict(ready=100, arrive=100, hold_mask=0b110, hold_from=4, hold_until=9000,
                   hold2_mask=0b1, hold2_from=1, hold2_until=1500)
    out.append(c)

    # A dec reset between row groups with no register message since the card reset sets the last
    # id to 65,535, as a reset that flushed scan commands 0 and 1 would. Row group 2's scan command
    # is lost after the reset, and row group 3's, the first read, brings no scan for it, so row
    # group 2's pages are drained without a status. Row group 4's scan command is lost too, and row
    # group 5's brings its scan.
    c = Case("dec_reset_forgets_id", 48)
    for group in range(6):
        c.scan_command(group, 150, 0x1, lost=group in (2, 4), offered=group != 2)
    for group in range(6):
        c.interleave([c.chunk(0, group, [c.rng.randint(50, 150) for _ in range(2)],
                              fault=("lost", None, None) if group == 4 else None)])
    c.knobs = dict(ready=70, arrive=70, dec_reset_at=1500, hold_mask=0b111, hold_from=2, hold_until=1700)
    out.append(c)

    # A lost frame on vc 0 after row group 1's scan command would count for the next scan command
    # read, but a dec reset clears the count first and sets the last id to 65,535, the register tag
    # that the card reset left, because no register message came since. Row group 3's scan command
    # then skips id 2, as one flushed by the reset would, and no scan is offered for it. Row group
    # 4's scan command is lost after the reset, and row group 5's brings its scan.
    c = Case("dec_reset_cleared", 49)
    c.scan_command(0, 150, 0x1)
    c.scan_command(1, 150, 0x1)
    c.lost_frame()
    for group in (3, 4, 5):
        c.scan_command(group, 150, 0x1, lost=group == 4)
    for group in (0, 1, 3, 4, 5):
        c.interleave([c.chunk(0, group, [c.rng.randint(50, 150) for _ in range(2)])])
    c.knobs = dict(ready=70, arrive=70, dec_reset_at=1500, hold_mask=0b110, hold_from=2, hold_until=1700,
                   hold2_mask=0b1, hold2_from=3, hold2_until=1700)
    out.append(c)

    # A link recovery fails row group 110 with status 2. The frames that the bridge sent during
    # the outage held the descriptor of row group 111's page 0 and the whole of row group 112's
    # page 0 on vc 1, so the first frame after the outage brings a gap marker there, which the
    # drain releases with a pending loss. Only the later frames of row group 111's page 0 follow,
    # and both row groups end with status 1 once column 1 has waited for the bound each time.
    c = Case("outage_descriptors", 42)
    for group in (110, 111, 112):
        c.scan_command(group, 5000, 0x1)
    c.interleave([c.chunk(0, 110, [1300, 3000], fault=("link", None, None))])
    second = c.chunk(0, 111, [600, 600], fault=("charged", 0, None))
    third = c.chunk(0, 112, [300, 300], fault=("charged", 0, None))
    c.interleave([[[(vc_of(0, 0), b"", False, False, 0, True)] + second[0][1:], second[1], third[1]]])
    c.knobs = dict(ready=15, arrive=90, link_down_at=400, hold_mask=0b10, hold_from=6, hold_until=600)
    out.append(c)

    # As late_scan, with row group 88's scan command 25 us behind its pages and a link recovery
    # while its descriptor waits, which is not a page in flight: the row group is whole.
    c = Case("late_scan_outage", 36)
    c.scan_command(87, 150, 0x1)
    c.lost_frame()
    c.scan_command(88, 150, 0x2)
    c.interleave([c.chunk(0, 87, [c.rng.randint(100, 600) for _ in range(2)])])
    c.interleave([c.chunk(1, 88, [c.rng.randint(100, 600) for _ in range(2)])])
    c.knobs = dict(ready=70, arrive=70, hold_mask=0b1, hold_from=2, hold_until=2300, link_down_at=1000)
    out.append(c)

    # Row group 92's only page loses its descriptor, and row group 93's page 1 descriptor is lost on
    # the other vc, whose marker is at its head when row group 92 is aborted. That marker is row
    # group 93's loss, not 92's, and row group 93 fails after the bound instead of waiting for its
    # page 1.
    c = Case("charge_other", 38)
    c.scan_command(92, 5000, 0x1)
    c.scan_command(93, 5000, 0x1)
    c.interleave([c.chunk(0, 92, [c.rng.randint(300, 600)], fault=("gap", 0, 0))])
    c.interleave([c.chunk(0, 93, [c.rng.randint(300, 600), 600], fault=("gap", 1, 0), also=(ST_MISSING,))])
    c.knobs = dict(ready=70, arrive=70)
    out.append(c)

    # Row group 150 fails at its page 0 tag while its page 1 descriptor is lost on vc 2, so the
    # drain releases that marker with a pending loss. Row group 151's page 1 reaches vc 2 about
    # 3,000 cycles after its column needs it, inside the loss bound, and row group 151 is whole.
    c = Case("late_after_loss", 44)
    c.scan_command(150, 5000, 0x1)
    c.scan_command(151, 5000, 0x1)
    first = c.chunk(0, 150, [c.rng.randint(300, 600), 600], fault=("tag", 0, 0), also=(ST_GAP,))
    first[1][0] = (vc_of(0, 1), b"", False, False, 0, True)
    c.interleave([first])
    c.interleave([c.chunk(0, 151, [c.rng.randint(300, 600), 600])])
    c.knobs = dict(ready=70, arrive=70, hold_mask=1 << vc_of(0, 1), hold_from=len(first[1]), hold_until=4000)
    out.append(c)

    # A look-ahead deflate page has staged all of its output when a gap in the head page aborts the
    # column: its engine is freed although no beat of it is left to end it.
    c = Case("staged_abort", 39)
    c.scan_command(94, 5000, 0x1, staging=(0x3000, 0x4000))
    c.scan_command(95, 5000, 0x1, staging=(0x3000, 0x4000))
    c.interleave([c.chunk(0, 94, [4000, 600, 500], deflate=1.0, fault=("gap", 0, 12))])
    c.interleave([c.chunk(0, 95, [c.rng.randint(300, 600) for _ in range(2)], deflate=1.0)])
    c.knobs = dict(ready=8, arrive=100, engine=100)
    out.append(c)

    # Random row groups of one to four columns and pages with single gap, tag or index faults, lost
    # scan commands whose row groups are otherwise whole, and link-downs. Only that every frame is
    # released, every scan command is taken once and the testbench's own checks hold is checked,
    # with the outcome of each lost row group, since a fault can fail a neighbouring row group as
    # the specification allows. Row group ids start at 0, as after a card reset, so a lost first
    # scan command is found too. Seeds 14, 17, 35, 44, 48, 191, 244 and 248 each hung an earlier
    # version or broke its page stream, and seed 44 loses four scan commands in a row.
    for seed in list(range(12)) + [14, 17, 35, 44, 48, 191, 244, 248]:
        rng = random.Random(seed)
        c = Case(f"random{seed}", seed)
        groups = list(range(rng.randint(4, 9)))
        masks = [rng.choice([1, 2, 3, 5, 6, 7, 9, 10, 12, 15]) for _ in groups]
        lost = {g for g in groups[:-1] if rng.random() < 0.2}
        random_faults(c, rng, groups, masks, lost, False)
        c.knobs = dict(ready=rng.randint(20, 100), arrive=rng.randint(30, 100), engine=rng.randint(40, 100))
        if rng.random() < 0.3 and not lost:
            c.knobs["link_down_at"] = rng.randint(200, 3000)
        c.loose = True
        out.append(c)

    # A link recovery fails row group 140, and the marker of row group 141's lost page 0 reaches vc 1
    # only after the column has aborted row group 141, whose scan command was lost too, at the scan
    # offered for it. The drain releases the marker with a pending loss, which waits for the bound
    # until row group 142's page 0 arrives 3,000 cycles later, and row group 142 is whole.
    c = Case("outage_charge_kept", 43)
    c.scan_command(140, 5000, 0x1)
    c.scan_command(141, 150, 0x1, lost=True)
    c.scan_command(142, 5000, 0x1)
    c.interleave([c.chunk(0, 140, [1300, 3000], fault=("link", None, None))])
    lost = c.chunk(0, 141, [c.rng.randint(100, 180), c.rng.randint(300, 600)], fault=("lost", None, None))
    c.interleave([[[(vc_of(0, 0), b"", False, False, 0, True)], lost[1]]])
    c.interleave([c.chunk(0, 142, [c.rng.randint(300, 600) for _ in range(2)])])
    c.knobs = dict(ready=15, arrive=90, link_down_at=400, hold_mask=0b10, hold_from=6, hold_until=1500,
                   hold2_mask=0b10, hold2_from=7, hold2_until=4500)
    out.append(c)

    # Random row groups back to back with link outages that lose every frame sent meanwhile, and
    # lost scan commands that lose their page 0 descriptor on one column too. Every row group must
    # end, whatever the outage took. A last row group on every column takes up what a lost row
    # group left on a column of its own. Each of these seeds loses frames.
    for seed in [s for s in range(101, 123) if s not in (104, 121)]:
        rng = random.Random(seed)
        c = Case(f"outage{seed}", seed)
        groups = list(range(rng.randint(4, 8)))
        masks = [rng.choice([1, 3, 5, 6, 7, 9, 12, 15]) for _ in groups] + [15]
        lost = {g for g in groups[:-1] if rng.random() < 0.25}
        groups.append(groups[-1] + 1)
        for group, mask in zip(groups, masks):
            c.scan_command(group, 5000, mask, lost=group in lost)
        c.scan_command(groups[-1] + 1, 0, 0)
        for group, mask in zip(groups, masks):
            columns = [col for col in range(4) if mask >> col & 1]
            victim = rng.choice(columns)
            streams = []
            for col in columns:
                sizes = [rng.randint(50, 1500) for _ in range(rng.randint(1, 4))]
                fault = ("gap", 0, 0) if group in lost and col == victim else None
                streams.append(c.chunk(col, group, sizes, deflate=rng.choice([0.0, 0.5]), fault=fault,
                                       full=rng.random() < 0.5))
            c.interleave(streams)
        c.knobs = dict(ready=rng.randint(20, 100), arrive=rng.randint(30, 100), engine=rng.randint(40, 100),
                       link_down_at=rng.randint(200, 2500), outage=rng.randint(100, 3000), lose=1)
        c.loose = True
        out.append(c)

    # Random row groups with gap, tag and index faults, lost scan commands that lose a descriptor
    # on one column as well, and link outages that lose frames. Seed 591 took a row group that the
    # column had aborted for a lost scan command's, once the aborts of two lost row groups had
    # pushed it out of the drain.
    for seed in (591, 0, 1, 2, 3, 4, 5, 6, 7):
        rng = random.Random(seed)
        c = Case(f"faults{seed}", seed)
        groups = list(range(rng.randint(4, 9)))
        masks = [rng.choice([1, 2, 3, 5, 6, 7, 9, 10, 12, 15]) for _ in groups] + [15]
        lost = {g for g in groups[:-1] if rng.random() < 0.25}
        groups.append(groups[-1] + 1)
        random_faults(c, rng, groups, masks, lost, True)
        c.knobs = dict(ready=rng.randint(20, 100), arrive=rng.randint(30, 100), engine=rng.randint(40, 100))
        if rng.random() < 0.7:
            c.knobs.update(link_down_at=rng.randint(200, 3000), outage=rng.randint(50, 3000), lose=1)
        c.loose = True
        out.append(c)

    # a register message is lost on vc 0: no row group fails
    c = Case("lost_register", 27)
    c.register([1 | 0x40 << 32, 5])
    c.lost_frame()
    c.scan_command(33, 150, 0x3)
    c.register([2 | 0x44 << 32])
    c.scan_command(34, 150, 0x3)
    c.interleave([c.chunk(col, 33, [c.rng.randint(100, 600) for _ in range(2)]) for col in range(2)])
    c.interleave([c.chunk(col, 34, [c.rng.randint(100, 600) for _ in range(2)]) for col in range(2)])
    c.knobs = dict(ready=70, arrive=70)
    out.append(c)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--define", action="append", default=[], help="extra verilator option")
    parser.add_argument("--rtl", help="folder that replaces rtl/sched, for planted faults")
    parser.add_argument("--seeds", type=int, default=1, help="random seeds per case")
    parser.add_argument("--real-engine", action="store_true", help="also run rtl/inflate's engine")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    if not build(args):
        print("build failed")
        print("0 passed, 1 failed")
        return 1
    if args.real_engine and not build(args, real=True):
        print("build with the inflate engine failed")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    if not args.names or "lint" in args.names:
        problems = lint(args.rtl)
        if problems:
            failed += 1
            print("FAIL lint")
            for p in problems[:12]:
                print(f"  {p[:300]}")
        else:
            passed += 1
            print("PASS lint")

    runs = [(case, seed) for case in cases() for seed in range(1, args.seeds + 1)
            if (not args.names or case.name in args.names) and (args.real_engine or not case.real)]
    verdicts = []
    for case, seed in runs:
        frames = BUILD / f"{case.name}.hex"
        log = BUILD / f"{case.name}.log"
        case.write(frames)
        if log.exists():
            log.unlink()
        plus = [f"+{k}={v}" for k, v in case.knobs.items()] + [f"+verilator+seed+{seed}"]
        try:
            result = subprocess.run([str(BUILD / ("obj_real" if case.real else "obj") / "sched_tb"),
                                     f"+frames={frames}", f"+log={log}",
                                     "+timeout=400000", *plus], capture_output=True, text=True, timeout=600)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = "simulator time-out"
        problems = [l for l in output.splitlines() if "ERROR" in l][:10]
        if not log.exists():
            problems.append("no log")
        else:
            problems += check(case, log.read_text())
            lost = [l.split() for l in log.read_text().splitlines() if l.startswith("LOST")]
            if case.knobs.get("lose") and (not lost or int(lost[0][1]) == 0):
                problems.append("no frame was lost in the outage")
            for line in log.read_text().splitlines():
                if line.startswith("RATE") and case.name.startswith("rate"):
                    _, col, count, cycles = line.split()
                    if int(count):
                        print(f"  {case.name} lane {col}: {int(count)} bytes in {cycles} cycles, "
                              f"{int(count) / int(cycles):.2f} bytes a cycle")
        if case.name == "rate_one":
            rates = [l.split() for l in log.read_text().splitlines() if l.startswith("RATE 0")] if log.exists() else []
            if not rates or int(rates[0][2]) / int(rates[0][3]) < 12.0:
                problems.append("one stored lane below 12 bytes a cycle")
        if case.name == "rate_four":
            rates = [l.split() for l in log.read_text().splitlines() if l.startswith("RATE")] if log.exists() else []
            total = sum(int(r[2]) for r in rates)
            span = max((int(r[3]) for r in rates), default=0)
            if not span or total / span < 14.0:
                problems.append("four stored lanes below 14 bytes a cycle together")
            else:
                print(f"  rate_four: {total / span:.2f} bytes a cycle together")
        text = log.read_text() if log.exists() else ""
        staged = [l.split() for l in text.splitlines() if l.startswith("STAGE")]
        if case.name.startswith("stage_") or case.name == "rate_stage":
            if not staged or int(staged[0][1]) == 0:
                problems.append("nothing was staged")
        if case.knobs.get("reset_tail"):
            tail = [l.split() for l in text.splitlines() if l.startswith("TAIL")]
            if not tail or int(tail[0][1]) == 0:
                problems.append("the dec reset ended with the card reset")
        if case.name.startswith("drain_release"):
            aligned = [l.split() for l in text.splitlines() if l.startswith("ALIGN")]
            if not aligned or int(aligned[0][1]) == 0:
                problems.append("no abort started as a vc in VC_BODY raised a release held in free_held")
        if case.name == "stage_abort" and not any(
                l.split()[2] == str(KIND_ABORT) and l.split()[5] == str(ST_RESET)
                for l in text.splitlines() if l.startswith("PAGE")):
            problems.append("no column failed with status 9 at the staging abort")
        if case.name in ("rate_four", "short_frames"):
            wait = [l.split() for l in text.splitlines() if l.startswith("WAIT")]
            print(f"  {case.name}: longest frame check wait {wait[0][1] if wait else '?'} cycles")
            if not wait:
                problems.append("no WAIT line")
        if case.name in ("rate_stage", "rate_unstaged", "stage_head_first"):
            window = [l.split() for l in log.read_text().splitlines() if l.startswith("WINDOW")] if log.exists() else []
            if not window or not int(window[0][2]):
                problems.append("no rate window")
            else:
                rate = int(window[0][1]) / int(window[0][2])
                print(f"  {case.name}: {rate:.2f} bytes a cycle, {rate * 90:.0f} MB/s between a fifth and four fifths")
                if case.name in ("rate_stage", "stage_head_first") and rate < 450 / 90:
                    problems.append("six staging engines below 450 MB/s")
        # the lanes stop together only while the lagging lane waits for a staged read
        if case.name == "stage_head_first":
            quiet = [l.split() for l in text.splitlines() if l.startswith("QUIET")]
            print(f"  {case.name}: every lane stopped for at most {quiet[0][1] if quiet else '?'} cycles")
            if not quiet or int(quiet[0][1]) > 16:
                problems.append("every lane stopped for more than 16 cycles")
        if case.name == "rate_deflate":
            # four engines at one byte a cycle of the 75 MHz clock, 300 MB/s, are 3.33 bytes a
            # cycle of the 90 MHz clock
            rates = [l.split() for l in log.read_text().splitlines() if l.startswith("RATE")] if log.exists() else []
            total = sum(int(r[2]) for r in rates)
            span = max((int(r[3]) for r in rates), default=0)
            if not span or total / span < 300 / 90:
                problems.append("four deflate lanes below 3.33 bytes a cycle together")
            else:
                print(f"  rate_deflate: {total / span:.2f} bytes a cycle together")
        verdicts.append(verdict(f"{case.name} seed {seed}", problems))
    if not args.names or any(n.startswith("control_") for n in args.names):
        verdicts += [verdict(name, problems) for name, problems in control_stress(args)]
    passed += verdicts.count(True)
    failed += verdicts.count(False)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
