#!/usr/bin/env python3
import argparse
import json
import sys

PORTS = 4
SATURATE16 = 0xFFFF
SATURATE8 = 0xFF

# SEC-DED CODES

BUFFER_DATA_BITS = 36
BUFFER_CHECK_BITS = 6
TABLE_DATA_BITS = 8
TABLE_CHECK_BITS = 4


def data_positions(n):
    positions = []
    candidate = 3
    while len(positions) < n:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data, n, r):
    """Plain (not inverted) check bits c[0..r] of an n-bit data word."""
    positions = data_positions(n)
    c = 0
    for i in range(r):
        bit = 0
        for j, p in enumerate(positions):
            if p >> i & 1:
                bit ^= data >> j & 1
        c |= bit << i
    c |= (parity(data) ^ parity(c)) << r
    return c


def encode(data, n, r):
    """Stored check bits: the plain check bits inverted."""
    mask = (1 << (r + 1)) - 1
    return ~check_bits(data, n, r) & mask


def decode(data, stored, n, r):
    """Returns status, corrected data, syndrome s and overall parity q."""
    mask = (1 << (r + 1)) - 1
    received = ~stored & mask
    s = (check_bits(data, n, r) ^ received) & ((1 << r) - 1)
    q = parity(data) ^ parity(received)
    positions = data_positions(n)
    if s == 0 and q == 0:
        return "clean", data, s, q
    if q == 1:
        if s == 0:
            return "single_check", data, s, q
        if s in positions:
            return "single_data", data ^ (1 << positions.index(s)), s, q
        if s & (s - 1) == 0:
            return "single_check", data, s, q
        return "uncorrectable", data, s, q
    return "uncorrectable", data, s, q


def buffer_encode(data):
    return encode(data, BUFFER_DATA_BITS, BUFFER_CHECK_BITS)


def buffer_decode(data, stored):
    return decode(data, stored, BUFFER_DATA_BITS, BUFFER_CHECK_BITS)


def table_encode(data):
    return encode(data, TABLE_DATA_BITS, TABLE_CHECK_BITS)


def table_decode(data, stored):
    return decode(data, stored, TABLE_DATA_BITS, TABLE_CHECK_BITS)


def buffer_row(data):
    """Macro bits of one buffer word: (lo[31:0], hi[15:0])."""
    lo = data & 0xFFFFFFFF
    hi = (data >> 32) & 0xF | buffer_encode(data) << 4
    return lo, hi


def buffer_unrow(lo, hi):
    return lo | (hi & 0xF) << 32, hi >> 4 & 0x7F


def table_entry(port_set):
    data = port_set & 0xF
    return data | table_encode(data) << 8


def table_unentry(entry):
    return entry & 0xFF, entry >> 8 & 0x1F


def row_syndromes():
    """Syndromes of rows of all zeros and all ones, as read from the macros."""
    figures = {}
    for name, lo, hi in (("zero", 0, 0), ("ones", 0xFFFFFFFF, 0xFFFF)):
        data, stored = buffer_unrow(lo, hi)
        status, _, s, q = buffer_decode(data, stored)
        figures["buffer_" + name] = (s, q, status)
    for name, entry in (("zero", 0), ("ones", 0xFFFF)):
        data, stored = table_unentry(entry)
        status, _, s, q = table_decode(data, stored)
        figures["table_" + name] = (s, q, status)
    return figures


# N-CHARS AND WORDS

FILL = 0x100
EOP = 0x101
EEP = 0x102


def words_of(nchars):
    """Pack N-chars ({K, D} as 9-bit values) into 36-bit words, padded with FILL."""
    words = []
    for start in range(0, len(nchars), 4):
        chunk = nchars[start:start + 4]
        chunk = chunk + [FILL] * (4 - len(chunk))
        word = 0
        for k, nchar in enumerate(chunk):
            word |= nchar << (9 * k)
        words.append(word)
    return words


def nchars_of(word):
    return [word >> (9 * k) & 0x1FF for k in range(4)]


# ROUTE CHOICE

def choose_port(port_set, healthy, credit, last):
    """Round robin after last: a healthy port with credit first, else the next healthy one."""
    order = [(last + 1 + k) % PORTS for k in range(PORTS)]
    candidates = [p for p in order if port_set >> p & 1 and healthy[p]]
    if not candidates:
        return None
    for p in candidates:
        if credit[p]:
            return p
    return candidates[0]


# POLICER

class Bucket:
    def __init__(self, source, enable, depth):
        self.source = source
        self.enable = enable
        self.tokens = depth
        self.last_tick = 0


class Policer:
    def __init__(self, enable, buckets, depth, rate):
        self.enable = enable
        self.depth = depth
        self.interval = max(rate, 1) * 16
        self.buckets = [Bucket(b["source"], b.get("enable", True), depth) for b in buckets]

    def refill(self, bucket, cycle):
        ticks = cycle // self.interval - bucket.last_tick // self.interval
        if ticks > 0:
            bucket.tokens = min(self.depth, bucket.tokens + ticks)
            bucket.last_tick = cycle

    def admit(self, source, cycle):
        """Returns None when the packet passes, else the drop reason."""
        if not self.enable:
            return None
        for bucket in self.buckets:
            if bucket.enable and bucket.source == source:
                self.refill(bucket, cycle)
                if bucket.tokens == 0:
                    return "policer"
                bucket.tokens -= 1
                return None
        return "unassigned_source"


# SWITCH

class Counters:
    def __init__(self):
        self.errors = [0] * PORTS
        self.drops = [0] * PORTS
        self.table_single = 0
        self.table_double = 0
        self.buffer_single = 0
        self.buffer_double = 0

    def error(self, port):
        self.errors[port] = min(self.errors[port] + 1, SATURATE16)

    def drop(self, port):
        self.drops[port] = min(self.drops[port] + 1, SATURATE16)

    def as_dict(self):
        return {
            "errors": self.errors,
            "drops": self.drops,
            "table_ecc": {"single": min(self.table_single, SATURATE8),
                          "double": min(self.table_double, SATURATE8)},
            "buffer_ecc": {"single": min(self.buffer_single, SATURATE8),
                           "uncorrectable": min(self.buffer_double, SATURATE8)},
        }


class Switch:
    def __init__(self, config):
        self.config = config
        self.counters = Counters()
        self.table = [0] * 256
        for destination, ports in config.get("routing", {}).items():
            port_set = 0
            for p in ports:
                port_set |= 1 << p
            self.table[int(destination, 0)] = table_entry(port_set)
        for destination, fault in config.get("table_faults", {}).items():
            flip = {"single": 0x001, "double": 0x003}[fault]
            self.table[int(destination, 0)] ^= flip
        self.link_up = config.get("link_up", [True] * PORTS)
        self.in_service = config.get("in_service", [True] * PORTS)
        self.credit = config.get("credit", [True] * PORTS)
        self.max_len = config.get("max_len", [256] * PORTS)
        self.quarantine = [set(config.get("quarantine", {}).get(str(p), [])) for p in range(PORTS)]
        police = config.get("police", {})
        self.policers = []
        for p in range(PORTS):
            setting = police.get(str(p), {})
            self.policers.append(Policer(setting.get("enable", False), setting.get("buckets", []),
                                         setting.get("depth", 8), setting.get("rate", 1)))
        self.last_choice = [0] * PORTS
        self.outputs = [[] for _ in range(PORTS)]
        self.dropped = []

    def healthy(self):
        return [self.link_up[p] and self.in_service[p] for p in range(PORTS)]

    def status(self, release=(1, 4)):
        """STATUS bits that follow from port state: [3:0], [7:4], [11] and [12]."""
        value = 1 << 12
        for p in range(PORTS):
            value |= int(self.link_up[p]) << p
            value |= int(self.in_service[p]) << (4 + p)
        # any source quarantined on any port, read from release 1.4
        if release >= (1, 4) and any(self.quarantine):
            value |= 1 << 11
        return value

    def lookup(self, destination):
        data, stored = table_unentry(self.table[destination])
        status, data, _, _ = table_decode(data, stored)
        if status == "uncorrectable":
            self.counters.table_double += 1
            return 0
        if status != "clean":
            self.counters.table_single += 1
        return data & 0xF

    def receive(self, port, index, packet):
        data = list(packet["data"])
        end = packet.get("end", "EOP")
        cycle = packet.get("cycle", 0)
        credit = packet.get("credit", self.credit)
        record = {"input": port, "index": index}

        if not self.healthy()[port]:
            self.dropped.append(dict(record, reason="input_down", counted=False))
            return

        # header checks in the order the receive unit meets them
        reason = None
        if len(data) >= 2:
            source = data[1]
            if source in self.quarantine[port]:
                reason = "quarantine"
            else:
                reason = self.policer_verdict(port, source, cycle)
        output = None
        if reason is None and len(data) >= 1:
            port_set = self.lookup(data[0])
            output = choose_port(port_set, self.healthy(), credit, self.last_choice[port])
            if output is None:
                reason = "no_route"
            else:
                self.last_choice[port] = output
        # a runt is counted as a runt whatever else it met, and the checks above keep their effects
        if len(data) < 3:
            reason = "runt"

        if reason is not None:
            counted_as = "errors" if reason == "runt" else "drops"
            if counted_as == "errors":
                self.counters.error(port)
            else:
                self.counters.drop(port)
            self.dropped.append(dict(record, reason=reason, counted=counted_as))
            return

        # length limit
        limit = max(self.max_len[port], 1)
        nchars = [b & 0xFF for b in data] + [EOP if end == "EOP" else EEP]
        if len(nchars) > 4 * limit:
            nchars = nchars[:4 * limit - 1] + [EEP]
            self.counters.error(port)
            self.quarantine[port].add(data[1])
            record["cut"] = True

        nchars = self.through_buffer(port, output, nchars, packet.get("inject"))
        sent = [n & 0xFF for n in nchars[:-1]]
        self.outputs[output].append(dict(record, data=bytes(sent).hex(),
                                         end="EOP" if nchars[-1] == EOP else "EEP"))

    def policer_verdict(self, port, source, cycle):
        reason = self.policers[port].admit(source, cycle)
        if reason == "policer":
            self.quarantine[port].add(source)
        return reason

    def through_buffer(self, port, output, nchars, inject):
        """Store the packet as coded words, read them back and apply the read rules."""
        words = words_of(nchars)
        rows = [buffer_row(w) for w in words]
        if inject:
            k = inject["word"]
            flip = {"single": 0x1, "double": 0x3}[inject["kind"]]
            lo, hi = rows[k]
            rows[k] = (lo ^ flip, hi)
        sent = []
        for lo, hi in rows:
            data, stored = buffer_unrow(lo, hi)
            status, data, _, _ = buffer_decode(data, stored)
            chars = nchars_of(data)
            if status == "uncorrectable":
                self.counters.buffer_double += 1
                self.counters.error(output)
                for c in chars:
                    if c in (EOP, EEP):
                        sent.append(EEP)
                        return sent
                    sent.append(c)
                sent.append(EEP)
                return sent
            if status != "clean":
                self.counters.buffer_single += 1
                self.counters.error(output)
            for c in chars:
                sent.append(c)
                if c in (EOP, EEP):
                    return sent
        raise ValueError("packet without end marker in the buffer")

    def run(self, arrivals):
        for port, index, packet in arrivals:
            self.receive(port, index, packet)
        return {
            "outputs": {str(p): self.outputs[p] for p in range(PORTS)},
            "dropped": self.dropped,
            "counters": self.counters.as_dict(),
            "quarantine": {str(p): sorted(self.quarantine[p]) for p in range(PORTS)},
            "status": self.status(),
        }


def arrival_order(config):
    """Packets of all inputs in the order their first words reach the buffer."""
    arrivals = []
    for port_name, packets in config.get("inputs", {}).items():
        for index, packet in enumerate(packets):
            packet = dict(packet)
            packet["data"] = bytes.fromhex(packet["data"])
            arrivals.append((packet.get("order", index), int(port_name), index, packet))
    arrivals.sort(key=lambda a: (a[0], a[1]))
    return [(port, index, packet) for _, port, index, packet in arrivals]


def simulate(config):
    return Switch(config).run(arrival_order(config))


# SELF-TEST

KNOWN = {
    "buffer_zero_syndrome": 63,
    "buffer_zero_q": 1,
    "buffer_ones_syndrome": 20,
    "buffer_ones_q": 0,
    "table_zero_syndrome": 15,
    "table_zero_q": 1,
    "table_ones_syndrome": 3,
    "table_ones_q": 0,
    "table_entry_port0": 0x0C01,
    "table_entry_all_ports": 0x080F,
    "buffer_row_zero_hi": 0x07F0,
    "data_position_last": 42,
}

SCENARIO = {
    "routing": {"0x10": [1], "0x20": [2, 3], "0x30": []},
    "credit": [True, True, False, True],
    "max_len": [256, 1, 256, 256],
    "inputs": {
        "0": [
            {"data": "1005aa", "order": 0},
            {"data": "2005bb", "order": 1},
            {"data": "2005cc", "order": 2, "credit": [True, True, True, False]},
            {"data": "3005dd", "order": 3},
            {"data": "1005", "order": 4},
        ],
        "1": [
            {"data": "10070102030405", "order": 5},
            {"data": "100701", "order": 6},
        ],
    },
}

SCENARIO_EXPECT = {
    "outputs": {
        "0": [],
        "1": [{"input": 0, "index": 0, "data": "1005aa", "end": "EOP"},
              {"input": 1, "index": 0, "data": "100701", "end": "EEP", "cut": True}],
        "2": [{"input": 0, "index": 2, "data": "2005cc", "end": "EOP"}],
        "3": [{"input": 0, "index": 1, "data": "2005bb", "end": "EOP"}],
    },
    "dropped": [
        {"input": 0, "index": 3, "reason": "no_route", "counted": "drops"},
        {"input": 0, "index": 4, "reason": "runt", "counted": "errors"},
        {"input": 1, "index": 1, "reason": "quarantine", "counted": "drops"},
    ],
    "errors": [1, 1, 0, 0],
    "drops": [1, 1, 0, 0],
    "quarantine_1": [7],
}


def selftest(overrides):
    known = dict(KNOWN)
    for item in overrides:
        key, value = item.split("=", 1)
        if key not in known:
            raise SystemExit("unknown known value: " + key)
        known[key] = int(value, 0)
    passed = failed = 0

    def check(name, got, want):
        nonlocal passed, failed
        if got == want:
            passed += 1
        else:
            failed += 1
            print("FAIL %s: got %r, want %r" % (name, got, want))

    figures = row_syndromes()
    for name in ("buffer_zero", "buffer_ones", "table_zero", "table_ones"):
        s, q, status = figures[name]
        check(name + "_syndrome", s, known[name + "_syndrome"])
        check(name + "_q", q, known[name + "_q"])
        check(name + "_status", status, "uncorrectable")
    check("table_entry_port0", table_entry(0x1), known["table_entry_port0"])
    check("table_entry_all_ports", table_entry(0xF), known["table_entry_all_ports"])
    check("buffer_row_zero_hi", buffer_row(0)[1], known["buffer_row_zero_hi"])
    check("data_position_last", data_positions(BUFFER_DATA_BITS)[-1], known["data_position_last"])

    # every single error is corrected, every double error is caught
    for n, r, samples in ((BUFFER_DATA_BITS, BUFFER_CHECK_BITS, (0, 0xFFFFFFFFF, 0x123456789, 0xA5A5A5A5A)),
                          (TABLE_DATA_BITS, TABLE_CHECK_BITS, range(256))):
        width = n + r + 1
        single_bad = double_bad = clean_bad = 0
        for data in samples:
            stored = encode(data, n, r)
            word = data | stored << n
            if decode(data, stored, n, r)[0] != "clean":
                clean_bad += 1
            for a in range(width):
                flipped = word ^ (1 << a)
                status, fixed, _, _ = decode(flipped & ((1 << n) - 1), flipped >> n, n, r)
                if status == "uncorrectable" or fixed != data:
                    single_bad += 1
                for b in range(a + 1, width):
                    both = flipped ^ (1 << b)
                    if decode(both & ((1 << n) - 1), both >> n, n, r)[0] != "uncorrectable":
                        double_bad += 1
        check("clean words %d+%d" % (n, r + 1), clean_bad, 0)
        check("single errors corrected %d+%d" % (n, r + 1), single_bad, 0)
        check("double errors caught %d+%d" % (n, r + 1), double_bad, 0)

    # round robin
    everyone = [True] * PORTS
    check("rr credit first", choose_port(0b0110, everyone, [True, False, True, True], 0), 2)
    check("rr after last", choose_port(0b1111, everyone, everyone, 1), 2)
    check("rr wraps", choose_port(0b0011, everyone, everyone, 1), 0)
    check("rr no credit takes next", choose_port(0b1010, everyone, [False] * PORTS, 3), 1)
    check("rr skips unhealthy", choose_port(0b0110, [True, False, True, True], everyone, 0), 2)
    check("rr none", choose_port(0b0001, [False, True, True, True], everyone, 3), None)

    # a packet through the buffer with injected errors
    switch = Switch({"routing": {"0x10": [1]}})
    switch.receive(0, 0, {"data": bytes.fromhex("1005aabbcc"), "inject": {"word": 0, "kind": "single"}})
    check("single error corrected", switch.outputs[1][-1]["data"], "1005aabbcc")
    switch.receive(0, 1, {"data": bytes.fromhex("1005aabbcc"), "inject": {"word": 0, "kind": "double"}})
    check("double error ends with EEP", (switch.outputs[1][-1]["data"], switch.outputs[1][-1]["end"]),
          ("1305aabb", "EEP"))
    check("buffer counters", switch.counters.as_dict()["buffer_ecc"], {"single": 1, "uncorrectable": 1})

    # packet-level scenario
    result = simulate(SCENARIO)
    check("scenario outputs", result["outputs"], SCENARIO_EXPECT["outputs"])
    check("scenario drops", result["dropped"], SCENARIO_EXPECT["dropped"])
    check("scenario errors", result["counters"]["errors"], SCENARIO_EXPECT["errors"])
    check("scenario drop counters", result["counters"]["drops"], SCENARIO_EXPECT["drops"])
    check("scenario quarantine", result["quarantine"]["1"], SCENARIO_EXPECT["quarantine_1"])
    check("scenario status", result["status"], 0x18FF)

    # STATUS[11] over the quarantine state, and its absence before release 1.4
    switch = Switch({"link_up": [True, False, True, True]})
    check("status without quarantine", switch.status(), 0x10FD)
    for port in range(PORTS):
        switch.quarantine[port].add(0x40 + port)
        check("status port %d quarantined" % port, switch.status() >> 11 & 1, 1)
        check("status port %d before release 1.4" % port, switch.status((1, 2)) >> 11 & 1, 0)
        switch.quarantine[port].clear()
        check("status port %d cleared" % port, switch.status(), 0x10FD)

    # policer
    policer = Policer(True, [{"source": 5}], depth=2, rate=1)
    verdicts = [policer.admit(5, 0), policer.admit(5, 0), policer.admit(5, 0),
                policer.admit(5, 16), policer.admit(6, 16)]
    check("policer", verdicts, [None, None, "policer", None, "unassigned_source"])

    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def print_syndromes():
    for name, (s, q, status) in row_syndromes().items():
        print("%-12s s = %2d (0x%02x)  q = %d  %s" % (name, s, s, q, status))


def main():
    parser = argparse.ArgumentParser(description="Packet-level reference of yreka-sfr")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=VALUE",
                        help="replace a known value of the self-test")
    parser.add_argument("--syndromes", action="store_true")
    parser.add_argument("--encode", nargs=2, metavar=("buffer|table", "DATA"))
    parser.add_argument("--decode", nargs=3, metavar=("buffer|table", "DATA", "CHECK"))
    parser.add_argument("scenario", nargs="?", help="JSON file of inputs, table and port state")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest(args.expect) else 1
    if args.syndromes:
        print_syndromes()
        return 0
    if args.encode:
        kind, data = args.encode
        coder = buffer_encode if kind == "buffer" else table_encode
        print("0x%02x" % coder(int(data, 0)))
        return 0
    if args.decode:
        kind, data, stored = args.decode
        coder = buffer_decode if kind == "buffer" else table_decode
        status, fixed, s, q = coder(int(data, 0), int(stored, 0))
        print("%s data=0x%x s=%d q=%d" % (status, fixed, s, q))
        return 0
    if args.scenario:
        with open(args.scenario) as f:
            config = json.load(f)
        json.dump(simulate(config), sys.stdout, indent=1)
        print()
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
