#!/usr/bin/env python3
import argparse
import sys

POINTS = 512
WINDOW = 0
WORKSPACE = 1


def parity(value):
    return bin(value).count("1") & 1


def bank_good(address):
    return parity(address & 0x155) << 1 | parity(address)


def bank_bad(address):
    return address & 3


def bitrev9(value):
    return int(format(value, "09b")[::-1], 2)


def pairing_bit(span_bit):
    return 7 if span_bit == 8 else span_bit + 1


def insert_zeros(count, positions):
    """Spread the bits of count over a 9-bit address, leaving zeros at the given positions."""
    address = 0
    source = 0
    for bit in range(9):
        if bit in positions:
            continue
        address |= ((count >> source) & 1) << bit
        source += 1
    return address


# ISSUE ORDER
# A pass is a list of issue slots (reads, writes). Reads are sampled by the bank one edge after
# their issue cycle, writes land LATENCY edges after it.

def two_lane_stage(span_bit, region):
    """128 cycles. Counter t gives lane 0's top address; lane 1 sets the pairing bit."""
    pair = pairing_bit(span_bit)
    slots = []
    for count in range(128):
        top = insert_zeros(count, (span_bit, pair))
        addresses = [top, top | 1 << span_bit, top | 1 << pair, top | 1 << pair | 1 << span_bit]
        accesses = [(region, a) for a in addresses]
        slots.append((accesses, accesses))
    return slots


def forward_stage1():
    """Samples j and j + 256 come from the capture in two cycles, then one butterfly."""
    slots = []
    for j in range(256):
        slots.append(([], []))
        slots.append(([], [(WINDOW, j), (WINDOW, j + 256)]))
    return slots


def inverse_stage1(shift):
    """X[(j + d) mod 512] and X[(j + 256 + d) mod 512] in two cycles, workspace j and j + 256 written."""
    slots = []
    for j in range(256):
        slots.append(([(WINDOW, bitrev9((j + shift) % POINTS))], []))
        slots.append(([(WINDOW, bitrev9((j + 256 + shift) % POINTS))], [(WORKSPACE, j), (WORKSPACE, j + 256)]))
    return slots


def inverse_stage9():
    """Positions 2j and 2j + 1 in two cycles; the results go to the plane, not the banks."""
    slots = []
    for j in range(256):
        slots.append(([(WORKSPACE, 2 * j)], []))
        slots.append(([(WORKSPACE, 2 * j + 1)], []))
    return slots


def cancel_pass():
    """X[k] read from position bitrev9(k) and written back in place, k in natural order."""
    return [([(WINDOW, bitrev9(k))], [(WINDOW, bitrev9(k))]) for k in range(POINTS)]


def window_passes(iterations):
    passes = [("forward stage 1", forward_stage1())]
    for stage in range(1, 9):
        passes.append(("forward stage %d" % (stage + 1), two_lane_stage(8 - stage, WINDOW)))
    for iteration in range(iterations):
        for code in range(8):
            shift = code if code < 4 else code - 8
            name = "iteration %d hypothesis %d" % (iteration, code)
            passes.append((name + " stage 1", inverse_stage1(shift)))
            for stage in range(1, 8):
                passes.append((name + " stage %d" % (stage + 1), two_lane_stage(8 - stage, WORKSPACE)))
            passes.append((name + " stage 9", inverse_stage9()))
        if iteration < iterations - 1:
            passes.append(("iteration %d cancel" % iteration, cancel_pass()))
    return passes


# CHECKS

def check_mapping(bank):
    """Every (region, address) has its own bank and row."""
    seen = set()
    for region in (WINDOW, WORKSPACE):
        for address in range(POINTS):
            seen.add((bank(address), region << 7 | address >> 2))
    return len(seen) == 2 * POINTS


def check_spans(bank):
    """Two-lane issue at every span bit, and both stage-1 reads of an inverse in one cycle for every d."""
    faults = []
    for span_bit in range(9):
        for accesses, _ in two_lane_stage(span_bit, WINDOW):
            banks = [bank(a) for _, a in accesses]
            if len(set(banks)) != 4:
                faults.append("span bit %d: addresses %s on banks %s" % (span_bit, [a for _, a in accesses], banks))
                break
    for shift in range(-4, 4):
        for j in range(256):
            pair = (bitrev9((j + shift) % POINTS), bitrev9((j + 256 + shift) % POINTS))
            if bank(pair[0]) == bank(pair[1]):
                faults.append("inverse stage 1, d = %d: addresses %s on one bank" % (shift, pair))
                break
    return faults


def run_schedule(passes, bank, latency, drain):
    """Issue every pass, then look for port conflicts and ordering hazards."""
    reads_at = {}
    writes_at = {}
    events = {}
    cycle = 0
    pass_start = []
    for index, (name, slots) in enumerate(passes):
        pass_start.append(cycle)
        for reads, writes in slots:
            for access in reads:
                reads_at.setdefault(cycle + 1, []).append(access)
                events.setdefault(access, []).append((cycle + 1, "read", index))
            for access in writes:
                writes_at.setdefault(cycle + latency, []).append(access)
                events.setdefault(access, []).append((cycle + latency, "write", index))
            cycle += 1
        cycle += drain
    total = cycle

    faults = []
    for edge, accesses in sorted(reads_at.items()):
        banks = [bank(a) for _, a in accesses]
        if len(banks) != len(set(banks)):
            faults.append("edge %d: reads %s share a bank" % (edge, accesses))
    for edge, accesses in sorted(writes_at.items()):
        banks = [bank(a) for _, a in accesses]
        if len(banks) != len(set(banks)):
            faults.append("edge %d: writes %s share a bank" % (edge, accesses))

    # program order is pass order, and within a pass every read comes before the same address's write
    slack = None
    for access, history in events.items():
        ordered = sorted(history, key=lambda e: (e[2], 0 if e[1] == "read" else 1))
        last_write = None
        last_read = None
        for edge, kind, index in ordered:
            if kind == "read":
                if last_write is not None:
                    gap = edge - last_write[0]
                    slack = gap if slack is None else min(slack, gap)
                    if gap <= 0:
                        faults.append("%s %s read at edge %d before its write from %s lands at edge %d"
                                      % (passes[index][0], access, edge, passes[last_write[1]][0], last_write[0]))
                last_read = edge if last_read is None else max(last_read, edge)
            else:
                if last_write is not None and edge <= last_write[0]:
                    faults.append("%s %s written at edge %d, not after the write at edge %d"
                                  % (passes[index][0], access, edge, last_write[0]))
                if last_read is not None and edge <= last_read:
                    faults.append("%s %s written at edge %d, not after its read at edge %d"
                                  % (passes[index][0], access, edge, last_read))
                last_write = (edge, index)
    return faults, total, slack


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapping", choices=("parity", "bad"), default="parity",
                        help="parity: {parity(a & 0x155), parity(a)}; bad: a[1:0]")
    parser.add_argument("--latency", type=int, default=8, help="cycles from read address to bank write")
    parser.add_argument("--drain", type=int, default=9, help="idle cycles between passes")
    parser.add_argument("--windows", type=int, default=2, help="windows issued back to back, four iterations each")
    args = parser.parse_args(argv[1:])
    bank = bank_good if args.mapping == "parity" else bank_bad

    faults = []
    if not check_mapping(bank):
        faults.append("bank and row do not give every address its own word")
    faults += check_spans(bank)

    passes = window_passes(4) * args.windows
    schedule_faults, total, slack = run_schedule(passes, bank, args.latency, args.drain)
    faults += schedule_faults

    print("mapping %s, latency %d, drain %d: %d passes, %d cycles, %d windows"
          % (args.mapping, args.latency, args.drain, len(passes), total, args.windows))
    print("smallest gap from a write to the next pass reading it: %s edges" % slack)
    for fault in faults[:20]:
        print("FAULT " + fault)
    if len(faults) > 20:
        print("FAULT ... %d more" % (len(faults) - 20))
    print("bank check %s (%d faults)" % ("FAIL" if faults else "pass", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
