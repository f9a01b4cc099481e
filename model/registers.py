# APB register map and error responses

from dataclasses import dataclass

from engine import LANE_ERROR_SHIFT, LANES, PREDICATES, RULES, STATUS_DONE, Config

ID_VALUE = 0x4D545345
PARAM_VALUE = PREDICATES | LANES << 4

ID = 0x000
PARAM = 0x004
CTRL = 0x008
LANE_EN = 0x00C
STATUS = 0x010
PRED_EN = 0x014
REPORT_MASK = 0x018
MATCH_COUNT = 0x01C
RESULT_COUNT = 0x020
IRQ_STATUS = 0x024
IRQ_ENABLE = 0x028
RULE_BASE = 0x040
RULE_STRIDE = 16
PRED_BASE = 0x100
PRED_STRIDE = 32

# Registers that software may write while a window runs
IRQ_REGISTERS = ("IRQ_STATUS", "IRQ_ENABLE")

PRED_MASK = (1 << PREDICATES) - 1
LANE_MASK = (1 << LANES) - 1
WORD_MASK = 0xFFFFFFFF

# Interrupt causes: DONE in bit 0, lane k's format error in bit 1 + k
IRQ_DONE = 1 << 0
IRQ_ERROR_SHIFT = 1
IRQ_MASK = (1 << (1 + LANES)) - 1


@dataclass
class Field:
    name: str
    access: str
    width_mask: int
    index: int = 0
    word: int = 0


def rule_address(rule, word):
    return RULE_BASE + RULE_STRIDE * rule + 4 * word


def predicate_address(predicate, word):
    return PRED_BASE + PRED_STRIDE * predicate + 4 * word


def decode(address):
    """Returns the register at an APB address, or None where none is mapped."""
    address &= 0xFFC
    fixed = {
        ID: Field("ID", "RO", WORD_MASK),
        PARAM: Field("PARAM", "RO", WORD_MASK),
        CTRL: Field("CTRL", "WO", 0x1),
        LANE_EN: Field("LANE_EN", "RW", LANE_MASK),
        STATUS: Field("STATUS", "RO", 0x3FF),
        PRED_EN: Field("PRED_EN", "RW", PRED_MASK),
        REPORT_MASK: Field("REPORT_MASK", "RW", PRED_MASK),
        MATCH_COUNT: Field("MATCH_COUNT", "RO", WORD_MASK),
        RESULT_COUNT: Field("RESULT_COUNT", "RO", WORD_MASK),
        IRQ_STATUS: Field("IRQ_STATUS", "RW1C", IRQ_MASK),
        IRQ_ENABLE: Field("IRQ_ENABLE", "RW", IRQ_MASK),
    }
    if address in fixed:
        return fixed[address]
    if RULE_BASE <= address < RULE_BASE + RULE_STRIDE * RULES:
        rule, offset = divmod(address - RULE_BASE, RULE_STRIDE)
        names = ["RULE_A_SEL", "RULE_B_SEL", "RULE_WINDOW"]
        masks = [PRED_MASK, PRED_MASK, WORD_MASK]
        if offset // 4 < 3:
            return Field(names[offset // 4], "RW", masks[offset // 4], rule, offset // 4)
        return None
    if PRED_BASE <= address < PRED_BASE + PRED_STRIDE * PREDICATES:
        predicate, offset = divmod(address - PRED_BASE, PRED_STRIDE)
        word = offset // 4
        names = ["PRED_VALUE0", "PRED_VALUE1", "PRED_VALUE2",
                 "PRED_MASK0", "PRED_MASK1", "PRED_MASK2"]
        if word < 6:
            mask = 0xFF if word in (2, 5) else WORD_MASK
            return Field(names[word], "WO", mask, predicate, word)
        return None
    return None


class RegisterFile:
    """What software sees at the APB port, with the error responses."""

    def __init__(self):
        self.reset_search()

    def reset_search(self):
        self.config = Config()
        self.busy = False
        self.done = False
        self.status = 0
        self.match_count = 0
        self.result_count = 0
        self.started = False
        self.irq_status = 0
        self.irq_enable = 0
        self.status_seen = 0

    @property
    def irq(self):
        """The masked level that drives the irq pin."""
        return self.irq_status & self.irq_enable != 0

    @staticmethod
    def irq_causes(old_status, new_status):
        """IRQ_STATUS bits that a step of STATUS from old to new sets."""
        done = IRQ_DONE if new_status & ~old_status & STATUS_DONE else 0
        rising = (new_status & ~old_status) >> LANE_ERROR_SHIFT & LANE_MASK
        return done | rising << IRQ_ERROR_SHIFT

    def search_edge(self, status=None, clear=0):
        """One clk_srch edge. IRQ_STATUS takes the steps of STATUS against its copy from the
        edge before, so a bit sets one edge after its STATUS bit, and a cause wins over a
        clear of the same bit. The edge then loads STATUS with status, if given."""
        causes = self.irq_causes(self.status_seen, self.status)
        self.irq_status = (self.irq_status & ~clear | causes) & IRQ_MASK
        self.status_seen = self.status
        if status is not None:
            self.status = status

    def finish_window(self, status):
        """A window ends with the STATUS bits of run_window, and its interrupt bits set at
        the next edge."""
        self.search_edge(status)
        self.search_edge()
        self.busy = False

    def read_value(self, field):
        config = self.config
        if field.name == "ID":
            return ID_VALUE
        if field.name == "PARAM":
            return PARAM_VALUE
        if field.name == "LANE_EN":
            return config.lane_enable
        if field.name == "STATUS":
            return self.status | (1 if self.busy else 0)
        if field.name == "PRED_EN":
            return config.pred_enable
        if field.name == "REPORT_MASK":
            return config.report_mask
        if field.name == "MATCH_COUNT":
            return self.match_count
        if field.name == "RESULT_COUNT":
            return self.result_count
        if field.name == "IRQ_STATUS":
            return self.irq_status
        if field.name == "IRQ_ENABLE":
            return self.irq_enable
        if field.name == "RULE_A_SEL":
            return config.rules[field.index].a_select
        if field.name == "RULE_B_SEL":
            return config.rules[field.index].b_select
        if field.name == "RULE_WINDOW":
            return config.rules[field.index].window
        return 0

    def write_value(self, field, data):
        config = self.config
        data &= field.width_mask
        if field.name == "CTRL":
            if data & 1:
                self.busy = True
                self.started = True
                self.status &= ~(STATUS_DONE | LANE_MASK << LANE_ERROR_SHIFT)
        elif field.name == "IRQ_STATUS":
            self.search_edge(clear=data)
        elif field.name == "IRQ_ENABLE":
            self.irq_enable = data
        elif field.name == "LANE_EN":
            config.lane_enable = data
        elif field.name == "PRED_EN":
            config.pred_enable = data
        elif field.name == "REPORT_MASK":
            config.report_mask = data
        elif field.name == "RULE_A_SEL":
            config.rules[field.index].a_select = data
        elif field.name == "RULE_B_SEL":
            config.rules[field.index].b_select = data
        elif field.name == "RULE_WINDOW":
            config.rules[field.index].window = data
        elif field.name.startswith("PRED_"):
            predicate = config.predicates[field.index]
            shift = 32 * (field.word % 3)
            part = (1 << (8 if field.word % 3 == 2 else 32)) - 1
            if field.word < 3:
                predicate.value = predicate.value & ~(part << shift) | data << shift
            else:
                predicate.mask = predicate.mask & ~(part << shift) | data << shift

    def access(self, write, address, data=0, search_reset=False):
        """Returns (pslverr, read data) and applies a write that succeeds."""
        field = decode(address)
        if field is None:
            return True, 0
        if field.name in ("ID", "PARAM"):
            return write, 0 if write else self.read_value(field)
        if search_reset:
            return True, 0
        if write:
            if field.access == "RO" or self.busy and field.name not in IRQ_REGISTERS:
                return True, 0
            self.write_value(field, data)
            return False, 0
        return False, self.read_value(field)


def config_writes(config):
    """The APB writes that program a window's configuration, in order."""
    writes = [(LANE_EN, config.lane_enable),
              (PRED_EN, config.pred_enable),
              (REPORT_MASK, config.report_mask)]
    for index, rule in enumerate(config.rules):
        writes += [(rule_address(index, 0), rule.a_select),
                   (rule_address(index, 1), rule.b_select),
                   (rule_address(index, 2), rule.window)]
    for index, predicate in enumerate(config.predicates):
        if not config.pred_enable >> index & 1:
            continue
        for word in range(3):
            part = 0xFF if word == 2 else WORD_MASK
            writes.append((predicate_address(index, word), predicate.value >> (32 * word) & part))
        for word in range(3):
            part = 0xFF if word == 2 else WORD_MASK
            writes.append((predicate_address(index, word + 3), predicate.mask >> (32 * word) & part))
    return writes
