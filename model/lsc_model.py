# Lockstep checker reference model

import zlib

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MASK112 = (1 << 112) - 1

RING_PAIRS = 256
RING_BOUND = 184
SKEW_MAX = 1023
IDLE_FLUSH = 16
LOG_ENTRIES = 10
WINDOW = 65
BEATS_PER_PAIR = 7

CAUSE_REG = 1
CAUSE_STORE = 2
CAUSE_SKEW = 4
CAUSE_OVERRUN = 8

FLAG_REG = 1
FLAG_STORE = 2
FLAG_MASKED = 4
FLAG_AFTER = 8

STATUS_FAULT = 1 << 0
STATUS_FPAIR_VALID = 1 << 5
STATUS_REPLAY_BUSY = 1 << 6
STATUS_REPLAY_DONE = 1 << 7
STATUS_NO_WINDOW = 1 << 8
STATUS_SHORT = 1 << 9


# CRC-32, reflected, no final XOR
def crc_bitwise(state, message):
    for byte in message:
        state ^= byte
        for _ in range(8):
            if state & 1:
                state = (state >> 1) ^ 0xEDB88320
            else:
                state >>= 1
    return state


CRC_TABLE = [crc_bitwise(0, bytes([value])) for value in range(256)]


def crc_fold(state, message):
    for byte in message:
        state = (state >> 8) ^ CRC_TABLE[(state ^ byte) & 0xFF]
    return state


def crc_self_test():
    check = crc_fold(MASK32, b"123456789") ^ MASK32
    assert check == 0xCBF43926, hex(check)
    sample = bytes(range(256)) * 3
    assert crc_fold(MASK32, sample) ^ MASK32 == zlib.crc32(sample)
    assert crc_bitwise(MASK32, b"123456789") ^ MASK32 == 0xCBF43926
    assert crc_bitwise(0x1234, sample) == crc_fold(0x1234, sample)
    split = crc_fold(crc_fold(MASK32, sample[:77]), sample[77:])
    assert split ^ MASK32 == zlib.crc32(sample)
    return check


# Record fields
def make_record(pc, data, addr, rd, be, kind):
    return (pc & MASK32) | (data & MASK32) << 32 | (addr & MASK32) << 64 | (rd & 31) << 96 | (be & 15) << 101 | (kind & 127) << 105


def fields(record):
    return {
        "pc": record & MASK32,
        "data": (record >> 32) & MASK32,
        "addr": (record >> 64) & MASK32,
        "rd": (record >> 96) & 31,
        "be": (record >> 101) & 15,
        "kind": (record >> 105) & 127,
    }


# Pair messages
def reg_bits(record):
    f = fields(record)
    value = f["pc"] | f["kind"] << 32
    if f["kind"] & 1:
        value |= f["rd"] << 39 | f["data"] << 44
    return value


def store_bits(record):
    f = fields(record)
    if not f["kind"] & 2:
        return 0
    return f["addr"] | f["data"] << 32 | f["be"] << 64


def reg_message(pair):
    value = reg_bits(pair[0]) | reg_bits(pair[1]) << 76
    return value.to_bytes(19, "little")


def store_message(pair):
    value = store_bits(pair[0]) | store_bits(pair[1]) << 68
    return value.to_bytes(17, "little")


def pair_word(pair):
    return pair[0] | pair[1] << 112


def pair_beats(pair0, pair1):
    word = pair_word(pair0) | pair_word(pair1) << 224
    return [(word >> (64 * b)) & MASK64 for b in range(BEATS_PER_PAIR)]


class Config:
    def __init__(self, fault_en=1, log_en=1, limit=64, mask=0):
        self.fault_en = fault_en
        self.log_en = log_en
        self.limit = limit
        self.mask = mask

    def word(self):
        return self.fault_en | self.log_en << 1 | self.limit << 8 | self.mask << 16

    def copy(self):
        return Config(self.fault_en, self.log_en, self.limit, self.mask)


class Result:
    pass


def saturate(value):
    return max(-SKEW_MAX, min(SKEW_MAX, value))


def simulate(valids, streams, configs, cycles, drain=420):
    """Run the checker edge by edge.

    valids[c][m] is the valid pattern of core c in cycle m, streams[c] the
    records of core c in order. configs is a list of (cycle, Config) with the
    configuration in force from that cycle on. Edge e ends cycle e-1, edge 1
    is the first edge at which records are taken.
    """
    configs = sorted(configs, key=lambda item: item[0])
    assert configs[0][0] == 0

    def config_at(cycle):
        current = configs[0][1]
        for start, config in configs:
            if start <= cycle:
                current = config
        return current

    port = [[], []]
    taken = [0, 0]
    held = [None, None]
    pairs = [0, 0]
    formed = [[], []]
    formed_edge = [{}, {}]
    write_edge = [{}, {}]
    ring = [[None] * RING_PAIRS, [None] * RING_PAIRS]
    pending_write = [None, None]
    skew = 0
    skew_request = False
    mismatch_request = 0
    overrun_request = False
    overrun_formed = False
    overruns = []
    pointer = 0
    issues = []
    issue_edge = {}
    compare_edge = {}
    differs = {}
    fault = False
    fault_edge = None
    cause = 0
    signature = [[MASK32, MASK32], [MASK32, MASK32]]
    folded = 0
    table = [(0, 0, 0, 0)]
    log = []
    lost = False
    last_valid = None
    flushes = []
    reads_at_fault = None
    total_edges = cycles + drain

    for edge in range(1, total_edges + 1):
        config = config_at(edge - 1)
        old_fault = fault

        # Raise fault from registered requests
        if not fault:
            raised = mismatch_request
            if skew_request:
                raised |= CAUSE_SKEW
            if overrun_request:
                raised |= CAUSE_OVERRUN
            if raised:
                fault = True
                fault_edge = edge
                cause = raised

        # Compare the pair read three edges ago
        new_mismatch = 0
        if issues and issues[0][1] == edge - 3:
            number, _, data = issues.pop(0)
            crcs = []
            for core in range(2):
                reg = reg_message(data[core])
                store = store_message(data[core])
                crcs.append((crc_fold(0, reg), crc_fold(0, store)))
                signature[core][0] = crc_fold(signature[core][0], reg)
                signature[core][1] = crc_fold(signature[core][1], store)
            folded += 1
            shown = (signature[0][0] ^ MASK32, signature[0][1] ^ MASK32, signature[1][0] ^ MASK32, signature[1][1] ^ MASK32)
            table.append(shown)
            flags = 0
            if crcs[0][0] != crcs[1][0]:
                flags |= FLAG_REG
            if crcs[0][1] != crcs[1][1]:
                flags |= FLAG_STORE
            compare_edge[number] = edge
            differs[number] = flags
            if config.fault_en:
                if flags & FLAG_REG and not config.mask & 1:
                    new_mismatch |= CAUSE_REG
                if flags & FLAG_STORE and not config.mask & 2:
                    new_mismatch |= CAUSE_STORE
            if flags:
                if not new_mismatch:
                    flags |= FLAG_MASKED
                if old_fault:
                    flags |= FLAG_AFTER
                if config.log_en:
                    if len(log) < LOG_ENTRIES:
                        log.append({"pair": number, "sigs": shown, "cycle": (edge - 1) & MASK32, "flags": flags, "edge": edge})
                    else:
                        lost = True

        # Issue the read at the compare pointer
        ready = all(write_edge[core].get(pointer, total_edges + 1) <= edge - 1 for core in range(2))
        if ready:
            data = [ring[core][pointer % RING_PAIRS] for core in range(2)]
            issues.append((pointer, edge, data))
            issue_edge[pointer] = edge
            pointer += 1

        # Write the pairs formed at the previous edge
        for core in range(2):
            if pending_write[core] is not None:
                number, pair, is_overrun = pending_write[core]
                if not is_overrun and not old_fault:
                    ring[core][number % RING_PAIRS] = pair
                    write_edge[core][number] = edge
            pending_write[core] = None

        # Form pairs from the port registers
        new_overrun = False
        cycle_in = edge - 2
        flush = False
        if last_valid is not None and cycle_in == last_valid + IDLE_FLUSH:
            if held[0] is not None and held[1] is not None and skew == 0:
                flush = True
                flushes.append(edge)
        for core in range(2):
            records = ([held[core]] if held[core] is not None else []) + port[core]
            pair = None
            if len(records) >= 2:
                pair = (records[0], records[1])
                held[core] = records[2] if len(records) > 2 else None
            else:
                held[core] = records[0] if records else None
                if flush:
                    pair = (held[core], 0)
                    held[core] = None
            if pair is not None:
                number = pairs[core]
                pairs[core] += 1
                formed[core].append(pair)
                formed_edge[core][number] = edge
                # The count stands before edge 3, after this edge's read
                is_overrun = number - pointer >= RING_BOUND
                if is_overrun:
                    new_overrun = True
                    overruns.append((core, number, edge))
                pending_write[core] = (number, pair, is_overrun)
        skew_before = skew
        skew = saturate(skew + len(port[0]) - len(port[1]))

        # Register the skew and overrun requests
        new_skew = config.fault_en and not config.mask & 4 and abs(skew_before) > config.limit

        # Capture the ports
        cycle = edge - 1
        for core in range(2):
            port[core] = []
            pattern = valids[core][cycle] if cycle < len(valids[core]) else 0
            for slot in range(2):
                if pattern >> slot & 1:
                    port[core].append(streams[core][taken[core]])
                    taken[core] += 1
            if pattern:
                last_valid = cycle

        mismatch_request = new_mismatch
        skew_request = new_skew
        overrun_request = overrun_formed
        overrun_formed = new_overrun
        if fault_edge == edge:
            reads_at_fault = pointer

    result = Result()
    result.fault_edge = fault_edge
    result.cause = cause
    result.log = log
    result.lost = lost
    result.skew = skew
    result.folded = folded
    result.table = table
    result.signatures = table[-1]
    result.pairs = pairs
    result.formed = formed
    result.formed_edge = formed_edge
    result.issue_edge = issue_edge
    result.compare_edge = compare_edge
    result.differs = differs
    result.overruns = overruns
    result.flushes = flushes
    result.ring = ring
    result.taken = taken
    result.fault_pair = None
    result.window = []
    result.short = False

    # Find the fault pair
    if fault_edge is not None:
        if cause & (CAUSE_REG | CAUSE_STORE):
            result.fault_pair = next(n for n, e in compare_edge.items() if e == fault_edge - 1)
        elif reads_at_fault:
            flight = sorted(n for n, e in issue_edge.items() if fault_edge - 3 <= e <= fault_edge)
            differing = [n for n in flight if differs.get(n)]
            if differing:
                result.fault_pair = differing[0]
            else:
                result.fault_pair = reads_at_fault - 1

    # Build the replay window
    result.beats = []
    if result.fault_pair is not None:
        last = result.fault_pair
        if last >= WINDOW - 1:
            first = last - (WINDOW - 1)
        else:
            first = 0
            result.short = True
        for number in range(first, last + 1):
            data = [ring[core][number % RING_PAIRS] for core in range(2)]
            assert data[0] == formed[0][number], "ring 0 lost pair %d" % number
            assert data[1] == formed[1][number], "ring 1 lost pair %d" % number
            result.window.append(number)
            result.beats.extend(pair_beats(data[0], data[1]))

    # Status after the replay
    status = 0
    if fault_edge is not None:
        status |= STATUS_FAULT | cause << 1
        if result.fault_pair is not None:
            status |= STATUS_FPAIR_VALID | STATUS_REPLAY_DONE
            if result.short:
                status |= STATUS_SHORT
        else:
            status |= STATUS_NO_WINDOW
    result.status = status

    # Fault latency from the trailing record
    result.latency = None
    if cause & (CAUSE_REG | CAUSE_STORE):
        start = max(formed_edge[0][result.fault_pair], formed_edge[1][result.fault_pair]) - 2
        result.latency = fault_edge - start
        result.latency_start = start
    return result


def observable(result):
    """Everything the bench compares, for checking that readings agree."""
    log = [(e["pair"], e["sigs"], e["cycle"], e["flags"]) for e in result.log]
    return (result.fault_edge, result.cause, result.fault_pair, result.status, tuple(log), result.lost,
            result.skew, result.folded, result.signatures, tuple(result.beats))
