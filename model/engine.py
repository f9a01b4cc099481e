# Search engine reference

import re
from dataclasses import dataclass, field
from pathlib import Path

from trace_format import decode_lane

BUILD_SETTINGS = Path(__file__).resolve().parent.parent / "rtl" / "tse_defs.vh"


def build_predicates(path=BUILD_SETTINGS):
    """PREDICATES as the RTL is built, from its `define TSE_PREDICATES."""
    match = re.search(r"^\s*`define\s+TSE_PREDICATES\s+(\d+)\s*$", path.read_text(), re.M)
    if match is None:
        raise SystemExit(f"{path}: no `define TSE_PREDICATES")
    predicates = int(match.group(1))
    if not 6 <= predicates <= 12:
        raise SystemExit(f"{path}: TSE_PREDICATES is {predicates}, outside 6 to 12")
    return predicates


PREDICATES = build_predicates()
LANES = 4
RULES = 4
HITS_WIDTH = 12
TLP_RESULT_BYTES = 7

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
LANE_DONE_SHIFT = 2
LANE_ERROR_SHIFT = 6


@dataclass
class Predicate:
    value: int = 0
    mask: int = 0


@dataclass
class Rule:
    a_select: int = 0
    b_select: int = 0
    window: int = 0


@dataclass
class Config:
    predicates: list = field(default_factory=lambda: [Predicate() for _ in range(PREDICATES)])
    pred_enable: int = 0
    report_mask: int = 0
    lane_enable: int = 0xF
    rules: list = field(default_factory=lambda: [Rule() for _ in range(RULES)])


@dataclass
class Match:
    record: object
    hits: int
    order: int
    rule_hits: int = 0


@dataclass
class Window:
    lanes: list
    merged: list
    words: list
    status: int

    @property
    def match_count(self):
        return len(self.merged)

    @property
    def result_count(self):
        return len(self.words)


def hit_vector(record, config):
    hits = 0
    key = record.key
    for index, predicate in enumerate(config.predicates):
        enabled = config.pred_enable >> index & 1
        if enabled and ((key ^ predicate.value) & predicate.mask) == 0:
            hits |= 1 << index
    return hits


def merge(lane_matches):
    """Merge order: timestamp, then lane, then the lane's own order."""
    merged = [match for matches in lane_matches for match in matches]
    merged.sort(key=lambda match: (match.record.ts, match.record.lane, match.order))
    return merged


def apply_rules(merged, rules):
    armed = [None] * len(rules)
    for match in merged:
        ts = match.record.ts
        for index, rule in enumerate(rules):
            # test B against the stored A first
            if match.hits & rule.b_select and armed[index] is not None:
                if ts - armed[index] <= rule.window:
                    match.rule_hits |= 1 << index
                    armed[index] = None

            # then store a new A
            if match.hits & rule.a_select:
                armed[index] = ts


def result_word(match):
    record = match.record
    word = match.rule_hits << 124
    word |= match.hits << 112
    word |= record.lane << 110
    word |= record.len_m1 << 104
    word |= record.ts << 56
    word |= record.tlp_value(TLP_RESULT_BYTES)
    return word


def run_window(lane_beats, config):
    """Runs one window; lane_beats[k] is what lane k receives (empty if disabled)."""
    lanes = []
    lane_matches = []
    status = STATUS_DONE

    # decode and match every enabled lane
    for lane in range(LANES):
        status |= 1 << (LANE_DONE_SHIFT + lane)
        if not config.lane_enable >> lane & 1:
            lanes.append(None)
            lane_matches.append([])
            continue
        trace = decode_lane(lane, lane_beats[lane])
        stamps = [record.ts for record in trace.records]
        if stamps != sorted(stamps):
            raise ValueError(f"lane {lane} records are not in timestamp order")
        lanes.append(trace)
        if trace.error:
            status |= 1 << (LANE_ERROR_SHIFT + lane)
        matches = []
        for order, record in enumerate(trace.records):
            hits = hit_vector(record, config)
            if hits:
                matches.append(Match(record, hits, order))
        lane_matches.append(matches)

    # merge and run the sequence rules
    merged = merge(lane_matches)
    apply_rules(merged, config.rules)
    words = [result_word(match) for match in merged
             if match.rule_hits or match.hits & config.report_mask]
    return Window(lanes, merged, words, status)
