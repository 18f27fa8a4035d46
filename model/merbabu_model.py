# Merbabu-TF reference model

from dataclasses import dataclass, field

LANES = 16
COLUMNS = 32
LAYERS = 4
TABLE_SIZE = 32
SUM_MAX = 0xFFFF
MAGNITUDE_MAX = 1023
BASE_MAX = COLUMNS - 4
NUMBER_MAX = 255

# register map
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
THRESHOLD = 0x000C
WINDOW = 0x0010
WEIGHT_CFG = 0x0020
LANE_MASK = 0x0030
HIT_COUNT = 0x0040
EVENT_COUNT = 0x0044
CAND_COUNT = 0x0048
SAT_COUNT = 0x004C
STALL_COUNT = 0x0050
TABLE = 0x0100
INTERCEPT = 0x8000

ID_CODE = 0x4D54
RESET_THRESHOLD = 0x0000_0100
RESET_WINDOW = 0x000B_0000
RESET_WEIGHT_CFG = 0x0000_0040

COUNTERS = (HIT_COUNT, EVENT_COUNT, CAND_COUNT, SAT_COUNT, STALL_COUNT)


class UndefinedIntercept(Exception):
    pass


def intercept_index(layer, row_bit, column):
    return layer << 6 | row_bit << 5 | column


def intercept_address(lane, index):
    return INTERCEPT + 0x400 * lane + 4 * index


def intercept_word(u, z):
    return (z & 0xFFFF) << 16 | (u & 0xFFFF)


@dataclass
class Hit:
    u: int
    z: int
    layer: int
    tag: int
    last: bool = False
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        return cls(u=word & 0xFFFF,
                   z=word >> 16 & 0xFFFF,
                   layer=word >> 32 & 0x3,
                   tag=word >> 34 & 0xFFF,
                   last=bool(word >> 46 & 1),
                   reserved=word >> 47 & 1)

    def encode(self):
        assert 0 <= self.u <= 0xFFFF and 0 <= self.z <= 0xFFFF
        return (self.reserved << 47 | int(self.last) << 46 | (self.tag & 0xFFF) << 34
                | self.layer << 32 | self.z << 16 | self.u)


class Config:
    """Engine settings as loaded over AHB, with their reset values."""

    def __init__(self, lanes=LANES):
        assert lanes % 2 == 0 and 2 <= lanes <= 16
        self.lanes = lanes
        self.rows = 2 * lanes
        self.threshold = RESET_THRESHOLD
        self.window = [RESET_WINDOW] * LAYERS
        self.weight_cfg = [RESET_WEIGHT_CFG] * LAYERS
        self.table = [0] * TABLE_SIZE
        self.lane_mask = 0
        self.intercept = {}

    # field views
    def offset(self, layer):
        return self.window[layer] & 0xFFFF

    def shift(self, layer):
        return self.window[layer] >> 16 & 0xF

    def scale(self, layer):
        return self.weight_cfg[layer] & 0xFF

    def dist_shift(self, layer):
        return self.weight_cfg[layer] >> 8 & 0x1F

    def masked(self, lane):
        return bool(self.lane_mask >> lane & 1)

    def writable(self, address):
        if address in (THRESHOLD, LANE_MASK):
            return True
        if WINDOW <= address < WINDOW + 4 * LAYERS:
            return True
        if WEIGHT_CFG <= address < WEIGHT_CFG + 4 * LAYERS:
            return True
        if TABLE <= address < TABLE + 4 * TABLE_SIZE:
            return True
        return INTERCEPT <= address < INTERCEPT + 0x400 * self.lanes

    def write(self, address, data):
        if address % 4 or not self.writable(address):
            raise ValueError(f"no writable setting at 0x{address:04x}")
        data &= 0xFFFF_FFFF
        if address == THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == LANE_MASK:
            self.lane_mask = data & ((1 << self.lanes) - 1)
        elif address < WEIGHT_CFG:
            self.window[(address - WINDOW) // 4] = data & 0x000F_FFFF
        elif address < HIT_COUNT:
            self.weight_cfg[(address - WEIGHT_CFG) // 4] = data & 0x1FFF
        elif address < INTERCEPT:
            self.table[(address - TABLE) // 4] = data & 0xFF
        else:
            offset = address - INTERCEPT
            self.intercept[(offset // 0x400, offset % 0x400 // 4)] = data

    def read(self, address):
        if address == THRESHOLD:
            return self.threshold
        if address == LANE_MASK:
            return self.lane_mask
        if WINDOW <= address < WEIGHT_CFG:
            return self.window[(address - WINDOW) // 4]
        if WEIGHT_CFG <= address < HIT_COUNT:
            return self.weight_cfg[(address - WEIGHT_CFG) // 4]
        if TABLE <= address < TABLE + 4 * TABLE_SIZE:
            return self.table[(address - TABLE) // 4]
        offset = address - INTERCEPT
        word = self.intercept.get((offset // 0x400, offset % 0x400 // 4))
        if word is None:
            raise UndefinedIntercept(f"intercept at 0x{address:04x} was never written")
        return word

    # vote arithmetic
    def base_column(self, layer, u):
        t = u - self.offset(layer)
        if t < 0:
            return 0
        return min(t >> self.shift(layer), BASE_MAX)

    def vote(self, lane, row_bit, column, hit):
        index = intercept_index(hit.layer, row_bit, column)
        word = self.intercept.get((lane, index))
        if word is None:
            raise UndefinedIntercept(f"lane {lane} index 0x{index:02x} is read but was never written")

        # A masked lane still reads its word, so the word must be defined.
        if self.masked(lane):
            return 0
        du = hit.u - (word & 0xFFFF)
        dz = hit.z - (word >> 16)
        au = min(abs(du), MAGNITUDE_MAX)
        az = min(abs(dz), MAGNITUDE_MAX)
        d2 = au * au + az * az
        k = min(d2 >> self.dist_shift(hit.layer), TABLE_SIZE - 1)
        return self.table[k] * self.scale(hit.layer) >> 6

    def reads(self, hit):
        """Intercept entries (lane, index) that a hit reads."""
        base = self.base_column(hit.layer, hit.u)
        return [(lane, intercept_index(hit.layer, row_bit, column))
                for column in range(base, base + 4)
                for row_bit in (0, 1)
                for lane in range(self.lanes)]


@dataclass
class Event:
    tag: int
    hits: int
    touched: list
    sums: list
    peaks: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    # peaks next to a masked lane's rows, which leave no candidate
    dropped: list = field(default_factory=list)
    saturated_updates: int = 0
    # updates in which a sum reached 65535 without any sum overflowing
    borderline_updates: int = 0

    def value(self, column, row):
        if 0 <= column < len(self.sums) and 0 <= row < len(self.sums[0]):
            return self.sums[column][row]
        return 0

    def voted_cells(self):
        return sum(1 for column in self.sums for v in column if v)


def divide(moment, total):
    """128 * moment / total, rounded toward zero."""
    quotient = abs(128 * moment) // total
    return -quotient if moment < 0 else quotient


def neighbours():
    return [(dc, dr) for dc in (-1, 0, 1) for dr in (-1, 0, 1) if (dc, dr) != (0, 0)]


def is_peak(event, column, row, threshold):
    v = event.value(column, row)
    if v < threshold or v < 1:
        return False
    for dc, dr in neighbours():
        other = event.value(column + dc, row + dr)
        earlier = dc < 0 or (dc == 0 and dr < 0)
        if earlier and not v > other:
            return False
        if not earlier and not v >= other:
            return False
    return True


def centroid(event, column, row):
    total = x_moment = y_moment = 0
    for dc in (-1, 0, 1):
        for dr in (-1, 0, 1):
            v = event.value(column + dc, row + dr)
            total += v
            x_moment += dc * v
            y_moment += dr * v
    return total, divide(x_moment, total), divide(y_moment, total)


def masked_rows(lane_mask, rows):
    return {row for row in range(rows) if lane_mask >> (row // 2) & 1}


def scan(event, threshold, lane_mask=0):
    """Find the peaks column by column, then row by row, and format them."""
    rows = len(event.sums[0])
    silent = masked_rows(lane_mask, rows)
    for column in event.touched:
        for row in range(rows):
            if not is_peak(event, column, row, threshold):
                continue
            if silent & {row - 1, row, row + 1}:
                event.dropped.append((column, row))
                continue
            total, x, y = centroid(event, column, row)
            number = len(event.peaks)
            event.peaks.append((column, row, x, y, total))
            event.candidates.append(candidate_word(event.tag, column, row, x, y, total, number))


def candidate_word(tag, column, row, x, y, total, number):
    return (min(number, NUMBER_MAX) << 56 | min(total, SUM_MAX) << 40
            | (y & 0x1FF) << 31 | (x & 0x1FF) << 22
            | row << 17 | column << 12 | tag & 0xFFF)


def candidate_fields(word):
    def signed9(v):
        return v - 512 if v & 0x100 else v
    return dict(tag=word & 0xFFF,
                column=word >> 12 & 0x1F,
                row=word >> 17 & 0x1F,
                x=signed9(word >> 22 & 0x1FF),
                y=signed9(word >> 31 & 0x1FF),
                total=word >> 40 & 0xFFFF,
                number=word >> 56 & 0xFF)


class Engine:
    """Hits in, candidates and counters out, with no timing."""

    def __init__(self, config):
        self.config = config
        self.open = []
        self.events = []
        self.candidates = []
        self.counters = dict.fromkeys(COUNTERS, 0)

    def count(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) & 0xFFFF_FFFF

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTERS, 0)

    def slots(self):
        """STATUS[19:16]: an open event holds the slot after the last finished event's."""
        return 1 << len(self.events) % 4 if self.open else 0

    def accept(self, word):
        """Take one hit off the link; return the finished event or None."""
        hit = Hit.decode(word)
        self.count(HIT_COUNT)
        self.open.append(hit)
        if not hit.last:
            return None
        event = self.finish(self.open)
        self.open = []
        return event

    def finish(self, hits):
        config = self.config
        sums = [[0] * config.rows for _ in range(COLUMNS)]
        touched = set()
        event = Event(tag=hits[-1].tag, hits=len(hits), touched=[], sums=sums)

        # accumulate the eight updates of every hit
        for hit in hits:
            base = config.base_column(hit.layer, hit.u)
            for column in range(base, base + 4):
                touched.add(column)
                for row_bit in (0, 1):
                    overflow = borderline = False
                    for lane in range(config.lanes):
                        row = 2 * lane + row_bit
                        total = sums[column][row] + config.vote(lane, row_bit, column, hit)
                        overflow |= total > SUM_MAX
                        borderline |= total == SUM_MAX
                        sums[column][row] = min(total, SUM_MAX)
                    if overflow:
                        event.saturated_updates += 1
                    elif borderline:
                        event.borderline_updates += 1
        event.touched = sorted(touched)
        scan(event, config.threshold, config.lane_mask)

        self.count(SAT_COUNT, event.saturated_updates)
        self.count(EVENT_COUNT)
        self.count(CAND_COUNT, len(event.candidates))
        self.events.append(event)
        self.candidates.extend(event.candidates)
        return event


class Registers:
    """AHB view of the register map: responses and read data."""

    def __init__(self, config, engine=None):
        self.config = config
        self.engine = engine or Engine(config)
        self.run = 0

    def mapped(self, address):
        if address in (ID, CTRL, STATUS) or address in COUNTERS:
            return True
        return self.config.writable(address)

    def transfer(self, address, write, data=0, size=2, idle=True, in_reset=False):
        """Return ('OKAY' or 'ERROR', read data) for one transfer."""
        config = self.config
        if in_reset or size != 2 or address % 4 or not self.mapped(address):
            return "ERROR", 0
        if write and (address in (ID, STATUS) or address in COUNTERS):
            return "ERROR", 0
        settings = (WINDOW <= address < HIT_COUNT) or (TABLE <= address < INTERCEPT)
        stopped = self.run == 0 and idle
        if address >= INTERCEPT and not stopped:
            return "ERROR", 0
        if write and settings and not stopped:
            return "ERROR", 0
        if write and address == LANE_MASK and self.engine.slots():
            return "ERROR", 0

        if write:
            if address == CTRL:
                self.run = data & 1
                if data & 2:
                    self.engine.clear_counters()
            else:
                config.write(address, data)
            return "OKAY", 0

        if address == ID:
            return "OKAY", ID_CODE << 16 | config.lanes
        if address == CTRL:
            return "OKAY", self.run
        if address == STATUS:
            return "OKAY", self.engine.slots() << 16 | self.run | int(idle) << 1
        if address in COUNTERS:
            return "OKAY", self.engine.counters[address]
        return "OKAY", config.read(address)


def run_case(writes, hits, lanes=LANES, masks=None):
    """Apply (address, data) writes from reset, then send the hit words.

    masks, if given, holds the LANE_MASK of each event, written before the
    event's first hit.
    """
    config = Config(lanes)
    for address, data in writes:
        config.write(address, data)
    engine = Engine(config)
    number = 0
    for word in hits:
        if masks is not None and not engine.open:
            config.write(LANE_MASK, masks[number])
        if engine.accept(word):
            number += 1
    return engine


# Timing estimates from the pipeline's stage count. The testbench measures the
# real figures, so these serve only to put the measurements in context.

def latency_estimate(hits, touched):
    """Cycles from the last hit's transfer to the candidate, on an idle engine."""
    return 8 * hits + 38 + 2 * touched


def queued_latency_estimate(previous_hits, previous_touched, hits, touched):
    """As above for an event that arrives behind another."""
    return 8 * previous_hits + 16 + 2 * previous_touched + latency_estimate(hits, touched)


def event_cycles_estimate(hits, touched, candidates):
    """Cycles from the first hit on an idle engine to the last candidate."""
    return latency_estimate(hits, touched) + max(candidates - 1, 0)
