#!/usr/bin/env python3
# Reference model self-check

import random
import sys

import gen_cases
from engine import PREDICATES, Config, Match, Predicate, Rule, apply_rules, hit_vector, merge
from registers import (CTRL, ID, IRQ_DONE, IRQ_ENABLE, IRQ_MASK, IRQ_STATUS, LANE_EN, PARAM,
                       PARAM_VALUE, ID_VALUE, RegisterFile, STATUS, predicate_address,
                       rule_address)
from trace_format import (HEADER_LIMIT, KIND_FULL, LaneEncoder, Record, decode_lane)

failures = 0


def check(condition, text):
    global failures
    if not condition:
        failures += 1
        print(f"FAIL {text}")


def same_records(decoded, expected):
    if len(decoded) != len(expected):
        return False
    for got, want in zip(decoded, expected):
        if (got.ts, got.kind, got.len_m1, got.tlp) != (want.ts, want.kind, want.len_m1, want.tlp):
            return False
    return True


def check_round_trip():
    print("round trip of random sub-streams")
    rng = random.Random(7)
    for trial in range(40):
        encoder = LaneEncoder(0, rng)
        ts = rng.randrange(1 << 40)
        end = rng.randrange(10, 3 * HEADER_LIMIT)
        while encoder.position < end:
            ts += rng.choice([0, 1, 5, 64, 255, 256, 100000])
            encoder.add(ts, rng.randrange(4, 65), bytes(rng.randrange(256) for _ in range(64)))
            if rng.random() < 0.002:
                encoder.break_segment(offset=rng.randrange(63))
        encoder.tail_blocks = rng.randrange(3)
        trace = decode_lane(0, encoder.finish())
        check(not trace.error, f"trial {trial}: clean stream decoded with an error")
        check(same_records(trace.records, encoder.records), f"trial {trial}: records differ")


def check_cases():
    print("round trip of the clean generated cases")
    for builder in (gen_cases.case_workload, gen_cases.case_straddle, gen_cases.case_drift,
                    gen_cases.case_ties, gen_cases.case_rules_a, gen_cases.case_rules_b,
                    gen_cases.case_stamps, gen_cases.case_edges, gen_cases.case_restart):
        case = builder()
        window = case.finish()
        for lane, trace in enumerate(window.lanes):
            check(same_records(trace.records, case.encoders[lane].records),
                  f"case {case.name} lane {lane}: records differ")

    # the straddle case has the block-127 positions it promises
    case = gen_cases.case_straddle()
    case.finish()
    check(case.beats[0][128][0] == 0, "straddle lane 0: segment 1 pointer is not 0")
    check(case.beats[2][128][0] == 2, "straddle lane 2: segment 1 pointer is not 2")
    check(case.beats[3][128][0] == 63, "straddle lane 3: segment 1 pointer is not 63")
    check(len(case.beats[0]) == 257, "straddle lane 0: last segment is not one beat")

    # the edges case opens segment 1 with a delta record and ends on a whole segment
    case = gen_cases.case_edges()
    window = case.finish()
    check(window.status >> 6 == 0, f"edges case: LANE_ERROR 0x{window.status >> 6:x}")
    for lane, beats in enumerate(case.beats):
        pointer = beats[128][0]
        check(0 < pointer < 64 and beats[128][pointer] >> 6 == 0,
              f"edges lane {lane}: segment 1 does not open with a delta record")
        check(len(beats) == 256, f"edges lane {lane}: {len(beats)} beats, not two whole segments")
        last = gen_cases.position_of(1, 126, 63)
        encoder = case.encoders[lane]
        check(last in encoder.headers and encoder.stream[last] == 0x3F,
              f"edges lane {lane}: no 64-byte record from (126, 63)")

    # the held case stops lanes 0 and 2 at their segment ends behind lane 1
    case = gen_cases.case_held()
    window = case.finish()
    check(window.status >> 6 == 0b0001, f"held case: LANE_ERROR 0x{window.status >> 6:x}")
    for lane in range(3):
        check(same_records(window.lanes[lane].records, case.encoders[lane].records),
              f"held lane {lane}: records differ")
    check(len(case.beats[0]) == 129 and case.beats[0][128][0] == 0,
          "held lane 0: segment 1 is not block 127 alone without a header")
    check(gen_cases.position_of(0, 126, 63) in case.encoders[0].headers,
          "held lane 0: no record from (126, 63)")
    check(case.beats[2][128][0] < 64 and case.beats[2][129][0] >= 64,
          "held lane 2: segment 1 pointers are not valid in block 0 and out of range after it")
    counts = [sum(1 for match in window.merged if match.record.lane == lane) for lane in range(4)]
    check(counts == [gen_cases.FIFO_HOLD, 0, gen_cases.FIFO_HOLD, 0], f"held case: matches {counts}")
    slow = max(record.ts for record in window.lanes[1].records)
    check(all(match.record.ts > slow for match in window.merged),
          "held case: a match is not stamped after every record of lane 1")

    # the basic case writes and uses the top predicate
    config = gen_cases.case_basic().config
    top = PREDICATES - 1
    check(config.pred_enable >> top & 1 and config.report_mask >> top & 1
          and config.predicates[top].mask != 0, "basic case: the top predicate is not in use")

    # the stamps case has delta records that differ from its length predicate in len_m1 bit 3 alone
    case = gen_cases.case_stamps()
    window = case.finish()
    predicate = case.config.predicates[gen_cases.traffic_index("CfgWr0")]
    near = [record for trace in window.lanes for record in trace.records
            if (record.key ^ predicate.value) & predicate.mask == 1 << 67]
    check(len(near) > 10, f"stamps case: {len(near)} records one len_m1 bit from the length predicate")

    # the restart case runs on the reset configuration, so START can be its first access
    case = gen_cases.case_restart()
    check(case.config == Config(), "restart case: configuration is not the reset state")


def check_format_errors():
    print("format errors")
    case = gen_cases.case_errors()
    window = case.finish()
    check(window.status >> 6 == 0b1011, f"errors case: LANE_ERROR 0x{window.status >> 6:x}")

    # lane 1 ends in segment 2 inside a reported record, which is dropped
    cut = case.encoders[1].records[-1]
    check(len(case.beats[1]) == 262, f"errors lane 1: {len(case.beats[1])} beats, not 262")
    check(hit_vector(cut, case.config) & case.config.report_mask != 0,
          "errors lane 1: the cut record is not reported")
    check(all(record.ts != cut.ts for record in window.lanes[1].records),
          "errors lane 1: the cut record was decoded")

    # a pointer of 0 in block 0 starts the segment at (1, 1)
    rng = random.Random(3)
    encoder = LaneEncoder(0, rng)
    encoder.add(100, 20, bytes(64))
    beats = encoder.finish()
    blocks = [bytes([0]) + bytes(63), bytes([1]) + beats[0][1:]]
    trace = decode_lane(0, blocks)
    check(len(trace.records) == 1 and not trace.error, "pointer 0 does not start at (1, 1)")

    # a header past the last beat is an error, an end marker on the last byte is not
    encoder = LaneEncoder(0, rng)
    encoder.add(100, 62, bytes(64))
    beats = encoder.finish()
    check(not decode_lane(0, beats).error, "end marker on a block's last byte")
    check(decode_lane(0, beats[:1] if len(beats) > 1 else [beats[0][:63] + b"\x11"]).error,
          "record past the last beat")

    # a header in block 127 ends a last segment of 128 beats, and is past the data of 127
    ts_of = lambda encoder: 100 + encoder.position
    length_of = lambda: rng.choice([4, 12, 20, 40, 64])
    encoder = LaneEncoder(0, rng)
    gen_cases.advance_to(encoder, HEADER_LIMIT, ts_of, lambda: bytes(64), length_of)
    beats = encoder.finish()
    trace = decode_lane(0, beats[:127])
    check(trace.error, "127 beats to (126, 63) without an end marker")
    check(same_records(trace.records, encoder.records), "127 beats to (126, 63): records differ")
    check(decode_lane(0, beats[:126]).error, "126 beats of data that ends at (126, 63)")
    for block, offset in ((127, 1), (127, 40), (128, 1)):
        encoder = LaneEncoder(0, rng)
        target = gen_cases.position_of(0, block, offset)
        gen_cases.advance_to(encoder, target - 64, ts_of, lambda: bytes(64), length_of)
        encoder.add(ts_of(encoder), 64, bytes(64))
        encoder.add(ts_of(encoder), 20, bytes(64))
        trace = decode_lane(0, encoder.finish()[:128])
        check(not trace.error, f"128 beats with the next header at ({block}, {offset})")
        check(same_records(trace.records, encoder.records[:-1]),
              f"128 beats with the next header at ({block}, {offset}): records differ")

    # the truncated case ends lanes 0 and 1 with a reported record at (126, 63) of 127 beats
    case = gen_cases.case_truncated()
    window = case.finish()
    check(window.status >> 6 == 0b0011, f"truncated case: LANE_ERROR 0x{window.status >> 6:x}")
    for lane, trace in enumerate(window.lanes):
        check(same_records(trace.records, case.encoders[lane].records),
              f"truncated lane {lane}: records differ")
    for lane, (block, offset) in enumerate(((126, 48), (125, 63))):
        encoder = case.encoders[lane]
        last = encoder.records[-1]
        check(len(case.beats[lane]) == 255, f"truncated lane {lane}: {len(case.beats[lane])} beats")
        check(encoder.headers[-2] == gen_cases.position_of(1, block, offset),
              f"truncated lane {lane}: last record not at ({block}, {offset})")
        check(any(match.record.lane == lane and match.record.ts == last.ts
                  for match in window.merged), f"truncated lane {lane}: last record not reported")


def check_rules():
    print("sequence rule examples")

    def run(events, rule):
        matches = [Match(Record(lane, ts, 0, 3, b""), hits, order)
                   for order, (ts, lane, hits) in enumerate(events)]
        merged = merge([[m for m in matches if m.record.lane == lane] for lane in range(4)])
        apply_rules(merged, [rule])
        return [(m.record.ts, m.rule_hits) for m in merged]

    a, b = 1, 2
    result = run([(100, 0, a), (150, 0, a), (210, 1, b), (220, 1, b)], Rule(a, b, 100))
    check(result == [(100, 0), (150, 0), (210, 1), (220, 0)], f"A, A, B, B: {result}")
    result = run([(100, 0, a), (200, 1, b), (300, 0, a), (401, 1, b)], Rule(a, b, 100))
    check(result == [(100, 0), (200, 1), (300, 0), (401, 0)], f"T and T + 1: {result}")
    result = run([(100, 0, a | b), (120, 0, a | b), (130, 0, b)], Rule(a, b, 100))
    check(result == [(100, 0), (120, 1), (130, 1)], f"A and B in one record: {result}")
    result = run([(100, 0, a), (110, 0, b)], Rule(0, b, 100))
    check(result == [(100, 0), (110, 0)], "empty A selection completed")
    result = run([(100, 1, a), (100, 0, b)], Rule(a, b, 0))
    check(result == [(100, 0), (100, 0)], "tie did not go to the lower lane")


def check_predicates():
    print("predicates")
    config = Config()
    config.predicates[0] = Predicate(0x40, 0xFF)
    config.predicates[1] = Predicate((1 << 70) | (6 << 64), 0xFF << 64)
    config.pred_enable = 0x3
    full = Record(0, 1, KIND_FULL, 6, b"")
    delta = Record(0, 1, 0, 3, bytes([0x40, 0x00]))
    check(hit_vector(full, config) == 0x2, "full-timestamp key")
    check(hit_vector(delta, config) == 0x1, "TLP byte 0 key")
    config.pred_enable = 0x2
    check(hit_vector(delta, config) == 0, "disabled predicate hit")


def check_registers():
    print("APB register rules")
    registers = RegisterFile()
    check(registers.access(False, ID) == (False, ID_VALUE), "ID")
    check(registers.access(False, PARAM) == (False, PARAM_VALUE), "PARAM")
    check(registers.access(False, LANE_EN) == (False, 0xF), "LANE_EN reset")
    check(registers.access(True, STATUS, 1)[0], "write to STATUS")
    check(registers.access(False, 0x04C)[0], "rule word 3 is unmapped")
    top = PREDICATES - 1
    check(registers.access(False, predicate_address(top, 6))[0], "predicate word 6 is unmapped")
    check(not registers.access(True, predicate_address(top, 5), 1)[0],
          f"predicate {top} is mapped")
    for word in range(6):
        check(registers.access(True, predicate_address(PREDICATES, word), 1)[0],
              f"predicate {PREDICATES} word {word} is unmapped")
    check(registers.access(False, 0x3E0)[0], "predicate 23 is unmapped")
    check(registers.access(False, STATUS, search_reset=True)[0], "access during rst_n")
    check(not registers.access(False, ID, search_reset=True)[0], "ID during rst_n")
    check(not registers.access(True, CTRL, 1)[0], "START while idle")
    check(registers.access(True, rule_address(0, 2), 5)[0], "rule write while busy")
    check(registers.access(True, CTRL, 1)[0], "START while busy")


def check_interrupt():
    print("interrupt registers")
    registers = RegisterFile()
    check(registers.access(False, IRQ_STATUS) == (False, 0), "IRQ_STATUS reset")
    check(registers.access(False, IRQ_ENABLE) == (False, 0), "IRQ_ENABLE reset")
    registers.access(True, IRQ_ENABLE, 0xFFFFFFFF)
    check(registers.access(False, IRQ_ENABLE) == (False, IRQ_MASK), "IRQ_ENABLE unlisted bits")
    registers.access(True, IRQ_ENABLE, IRQ_DONE)

    # a finished window sets DONE_IRQ, which stays set through START and writes of 0
    registers.access(True, CTRL, 1)
    registers.finish_window(0x03E)
    check(registers.irq_status == IRQ_DONE and registers.irq, "DONE did not raise the interrupt")
    check(not registers.access(True, CTRL, 1)[0], "START after DONE")
    check(not registers.access(True, IRQ_STATUS, 0)[0], "IRQ_STATUS write while busy")
    check(not registers.access(True, IRQ_ENABLE, IRQ_DONE)[0], "IRQ_ENABLE write while busy")
    check(registers.irq_status == IRQ_DONE, "START or a write of 0 cleared DONE_IRQ")

    # a bit sets one edge after its STATUS bit, where a clear of it loses and a clear of
    # another bit is taken
    registers.irq_status = IRQ_MASK & ~IRQ_DONE
    registers.search_edge(0x03E)
    check(registers.irq_status == IRQ_MASK & ~IRQ_DONE, "DONE_IRQ set at the edge of DONE")
    registers.search_edge(clear=IRQ_DONE | 1 << 2)
    check(registers.irq_status == IRQ_MASK & ~(1 << 2), "clear of a bit that meets a cause")
    registers.search_edge(clear=IRQ_DONE)
    check(registers.irq_status == IRQ_MASK & ~(IRQ_DONE | 1 << 2),
          "clear an edge after the cause, while DONE stays 1")
    registers.search_edge(clear=IRQ_MASK)
    check(registers.irq_status == 0 and not registers.irq, "write of ones did not clear")
    registers.search_edge()
    check(registers.irq_status == 0, "STATUS held at 1 set a bit again")

    # a STATUS bit that stays 1 is no new cause
    check(RegisterFile.irq_causes(0x07E, 0x07E) == 0, "STATUS held at 1 set a bit")
    check(RegisterFile.irq_causes(0x03E, 0x0BE) == 1 << 2, "lane 1 error cause")

    # each error case reports its own lane alone
    for lane in range(4):
        window = gen_cases.case_irq_error(lane).finish()
        check(window.status >> 6 == 1 << lane,
              f"irq_error{lane} case: LANE_ERROR 0x{window.status >> 6:x}")


def main():
    print(f"PREDICATES = {PREDICATES}")
    check_round_trip()
    check_cases()
    check_format_errors()
    check_rules()
    check_predicates()
    check_registers()
    check_interrupt()
    if failures:
        print(f"MODEL FAIL: {failures} checks failed")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
