import dataclasses

ID_VALUE = 0x444A5401
SECTORS = 8
PAGE_TRACKS = 64
SELECTED = 12
FEATURES = 5
INPUTS = SELECTED * FEATURES
HIDDEN = 16
WEIGHT_ROWS = 128
NETWORK_ROWS = 77
NTRK_MAX = 127
THRESHOLD_RESET = 0x7FFF
CONE_R2_MAX = 16384
CONE_R2_RESET = CONE_R2_MAX
COUNTER_MAX = 0xFFFF


# WORD FORMATS

TRACK_FIELDS = (
    ("eoe", 95, 95, False),
    ("event", 94, 87, False),
    ("phi", 86, 75, False),
    ("eta", 74, 63, True),
    ("pt", 62, 47, False),
    ("d0", 46, 33, True),
    ("z0", 32, 19, True),
    ("sig", 18, 11, False),
    ("qual", 10, 3, False),
    ("hits", 2, 0, False),
)

JET_FIELDS = (
    ("eoe", 63, 63, False),
    ("event", 62, 55, False),
    ("index", 54, 48, False),
    ("phi", 47, 36, False),
    ("eta", 35, 24, True),
    ("pt", 23, 8, False),
    ("nconst", 7, 0, False),
)

TAGGED_FIELDS = (
    ("tag", 63, 63, False),
    ("event", 62, 55, False),
    ("index", 54, 48, False),
    ("pt", 47, 32, False),
    ("score", 31, 16, True),
    ("nconst", 15, 8, False),
    ("ntrk", 7, 1, False),
    ("trunc", 0, 0, False),
)

ENGINE_FIELDS = (
    ("phi", 63, 52, False),
    ("eta", 51, 40, True),
    ("sig", 39, 32, False),
    ("pt8", 31, 24, False),
    ("d08", 23, 16, False),
    ("z08", 15, 8, False),
    ("qual", 7, 0, False),
)

BROADCAST_FIELDS = (
    ("eoe", 71, 71, False),
    ("event", 70, 69, False),
    ("sector", 68, 66, False),
    ("up", 65, 65, False),
    ("down", 64, 64, False),
    ("engine", 63, 0, False),
)

KEY_BITS = 40
ENGINE_MASK = (1 << 64) - 1


def field(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def clip(value, low, high):
    return max(low, min(high, value))


def pack(layout, **values):
    word = 0
    for name, msb, lsb, is_signed in layout:
        value = values.pop(name, 0)
        width = msb - lsb + 1
        low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if is_signed else (0, (1 << width) - 1)
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} does not fit [{msb}:{lsb}]")
        word |= (value & ((1 << width) - 1)) << lsb
    if values:
        raise ValueError(f"unknown fields {sorted(values)}")
    return word


def unpack(layout, word):
    values = {}
    for name, msb, lsb, is_signed in layout:
        value = field(word, msb, lsb)
        values[name] = signed(value, msb - lsb + 1) if is_signed else value
    return values


def track_end(event, filler=0):
    return 1 << 95 | (event & 0xFF) << 87 | (filler & ((1 << 87) - 1))


def jet_end(event):
    return 1 << 63 | (event & 0xFF) << 55


def is_track_end(word):
    return field(word, 95, 95) == 1


def track_event(word):
    return field(word, 94, 87)


def is_jet_end(word):
    return field(word, 63, 63) == 1


def jet_event(word):
    return field(word, 62, 55)


def jet_sector(word):
    return field(word, 47, 45)


# TRACK TRIM AND SECTOR

def trim(word):
    track = unpack(TRACK_FIELDS, word)

    # Quality 0 without a hit pattern
    qual = track["qual"] if track["hits"] else 0

    return pack(
        ENGINE_FIELDS,
        phi=track["phi"],
        eta=track["eta"],
        sig=track["sig"],
        pt8=min(track["pt"] >> 4, 255),
        d08=min(abs(track["d0"]) >> 2, 255),
        z08=min(abs(track["z0"]) >> 4, 255),
        qual=qual,
    )


def sector_of(phi):
    return phi >> 9


def border_bits(phi):
    offset = phi & 0x1FF
    return int(offset >= 384), int(offset < 128)


def broadcast_word(word):
    event = track_event(word)
    if is_track_end(word):
        return pack(BROADCAST_FIELDS, eoe=1, event=event & 3, engine=event)
    phi = field(word, 86, 75)
    up, down = border_bits(phi)
    return pack(BROADCAST_FIELDS, event=event & 3, sector=sector_of(phi), up=up, down=down, engine=trim(word))


def is_beat_end(beat):
    return field(beat, 71, 71) == 1


def beat_sectors(beat):
    sector = field(beat, 68, 66)
    sectors = [sector]
    if field(beat, 65, 65):
        sectors.append((sector + 1) % SECTORS)
    if field(beat, 64, 64):
        sectors.append((sector - 1) % SECTORS)
    return sectors


def engine_takes(beat, sector):
    return not is_beat_end(beat) and sector in beat_sectors(beat)


# CONE AND SELECTION

def cone_offsets(engine_word, jet_word):
    dphi = (field(engine_word, 63, 52) - field(jet_word, 47, 36)) % 4096
    if dphi >= 2048:
        dphi -= 4096
    deta = signed(field(engine_word, 51, 40), 12) - signed(field(jet_word, 35, 24), 12)
    return dphi, deta


def in_cone(engine_word, jet_word, cone_r2):
    dphi, deta = cone_offsets(engine_word, jet_word)
    return abs(dphi) < 1024 and abs(deta) < 1024 and dphi * dphi + deta * deta <= cone_r2


def sort_key(engine_word):
    return engine_word & ((1 << KEY_BITS) - 1)


def select(keys):
    return sorted(keys, reverse=True)[:SELECTED]


def network_inputs(selected):
    inputs = []
    for rank in range(SELECTED):
        key = selected[rank] if rank < len(selected) else 0
        for feature in range(FEATURES):
            inputs.append(field(key, 39 - 8 * feature, 32 - 8 * feature))
    return inputs


# NETWORK

@dataclasses.dataclass
class NetworkParameters:
    w1: list
    w2: list
    w3: list
    bias1: list
    bias2: list
    bias3: int
    shift1: int
    shift2: int
    shift3: int


def network(inputs, params):
    hidden1 = []
    for j in range(HIDDEN):
        total = params.bias1[j] + sum(params.w1[j][i] * inputs[i] for i in range(INPUTS))
        hidden1.append(clip(total >> params.shift1, 0, 255))

    hidden2 = []
    for k in range(HIDDEN):
        total = params.bias2[k] + sum(params.w2[k][j] * hidden1[j] for j in range(HIDDEN))
        hidden2.append(clip(total >> params.shift2, 0, 255))

    total = params.bias3 + sum(params.w3[k] * hidden2[k] for k in range(HIDDEN))
    return clip(total >> params.shift3, -32768, 32767)


# REGISTERS

class UndefinedWeight(Exception):
    pass


def weight_address(macro, row, half):
    return macro << 8 | row << 1 | half


def weight_byte(row_value, neuron):
    return signed(row_value >> (8 * (neuron % 8)), 8)


class EngineRegisters:
    # The weight macros and the hold register are undefined after power-up and keep their
    # contents through a reset. A row is kept as its low and high half.
    def __init__(self):
        self.weights = [[(None, None)] * WEIGHT_ROWS for _ in range(2)]
        self.hold = None
        self.reset()

    def reset(self):
        self.bias1 = [0] * HIDDEN
        self.bias2 = [0] * HIDDEN
        self.bias3 = 0
        self.shift = 0
        self.cone_r2 = CONE_R2_RESET
        self.track_drops = 0
        self.jet_drops = 0
        self.jets_scored = 0

    def write(self, address, data):
        address &= 0x3FF
        data &= 0xFFFFFFFF
        if address < 0x200:
            macro, row, half = field(address, 8, 8), field(address, 7, 1), field(address, 0, 0)

            # A low half only loads the hold register, because the macros have no write mask.
            if half:
                self.weights[macro][row] = (self.hold, data)
            else:
                self.hold = data
        elif address < 0x210:
            self.bias1[address - 0x200] = data & 0xFFFF
        elif address < 0x220:
            self.bias2[address - 0x210] = data & 0xFFFF
        elif address == 0x220:
            self.bias3 = data & 0xFFFF
        elif address == 0x221:
            self.shift = data & 0xFFF
        elif address == 0x222:
            self.cone_r2 = min(data & 0x1FFFFF, CONE_R2_MAX)

    def read(self, address):
        address &= 0x3FF
        if address < 0x200:
            macro, row, half = field(address, 8, 8), field(address, 7, 1), field(address, 0, 0)
            value = self.weights[macro][row][half]
            if value is None:
                raise UndefinedWeight(f"weight macro {macro} row {row} half {half} has not been written")
            return value
        if address < 0x210:
            return self.bias1[address - 0x200]
        if address < 0x220:
            return self.bias2[address - 0x210]
        registers = {
            0x220: self.bias3,
            0x221: self.shift,
            0x222: self.cone_r2,
            0x230: self.track_drops,
            0x231: self.jet_drops,
            0x232: self.jets_scored,
        }
        return registers.get(address, 0)

    def row(self, macro, row):
        low, high = self.weights[macro][row]
        if low is None or high is None:
            raise UndefinedWeight(f"weight macro {macro} row {row} has not been written")
        return high << 32 | low

    def network_parameters(self):
        def weight(row, neuron):
            return weight_byte(self.row(neuron // 8, row), neuron)

        return NetworkParameters(
            w1=[[weight(i, j) for i in range(INPUTS)] for j in range(HIDDEN)],
            w2=[[weight(INPUTS + j, k) for j in range(HIDDEN)] for k in range(HIDDEN)],
            w3=[weight(INPUTS + HIDDEN, k) for k in range(HIDDEN)],
            bias1=[signed(value, 16) for value in self.bias1],
            bias2=[signed(value, 16) for value in self.bias2],
            bias3=signed(self.bias3, 16),
            shift1=field(self.shift, 3, 0),
            shift2=field(self.shift, 7, 4),
            shift3=field(self.shift, 11, 8),
        )

    def count_track_drop(self):
        self.track_drops = min(self.track_drops + 1, COUNTER_MAX)

    def count_jet_scored(self):
        self.jets_scored = (self.jets_scored + 1) & 0xFFFF


class TaggerRegisters:
    def __init__(self):
        self.engines = [EngineRegisters() for _ in range(SECTORS)]
        self.reset()

    def reset(self):
        self.thresholds = [THRESHOLD_RESET] * SECTORS
        self.aligned = 0
        self.realign_drops = 0
        for engine in self.engines:
            engine.reset()

    @staticmethod
    def engine_targets(address):
        if field(address, 14, 14):
            return list(range(SECTORS))
        return [field(address, 13, 11)]

    def write(self, address, data):
        address &= 0xFFFF
        if field(address, 15, 15):
            if field(address, 10, 10):
                return
            for engine in self.engine_targets(address):
                self.engines[engine].write(address & 0x3FF, data)
        elif 0x0008 <= address < 0x0010:
            self.thresholds[address - 0x0008] = data & 0xFFFF

    def read(self, address):
        address &= 0xFFFF
        if field(address, 15, 15):
            if field(address, 10, 10):
                return 0
            return self.engines[field(address, 13, 11)].read(address & 0x3FF)
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0001:
            return self.aligned
        if address == 0x0002:
            return self.realign_drops
        if 0x0008 <= address < 0x0010:
            return self.thresholds[address - 0x0008]
        return 0


def configure(writes, registers=None):
    if registers is None:
        registers = TaggerRegisters()
    for address, data in writes:
        registers.write(address, data)
    return registers


def engine_writes(writes, sector):
    local = []
    for address, data in writes:
        if not field(address, 15, 15) or field(address, 10, 10):
            continue
        if sector in TaggerRegisters.engine_targets(address):
            local.append((address & 0x3FF, data))
    return local


# ENGINE

@dataclasses.dataclass
class JetResult:
    sequence: int
    jet: int
    ntrk: int
    trunc: int
    score: int
    inputs: list

    @property
    def index(self):
        return field(self.jet, 54, 48)

    def score_data(self):
        jet = unpack(JET_FIELDS, self.jet)
        return pack(
            TAGGED_FIELDS,
            event=jet["event"],
            index=jet["index"],
            pt=jet["pt"],
            score=self.score,
            nconst=jet["nconst"],
            ntrk=min(self.ntrk, NTRK_MAX),
            trunc=self.trunc,
        )

    def tagged_word(self, threshold):
        tag = int(self.score >= signed(threshold, 16))
        return tag << 63 | self.score_data()


def split_events(words, is_end, event_of):
    events = []
    current = []
    for word in words:
        if is_end(word):
            events.append((event_of(word), current))
            current = []
        else:
            current.append(word)
    return events, current


def fill_page(sector, streams, registers):
    tracks = []
    trunc = 0
    for beats in streams:
        stored = 0
        for beat in beats:
            if not engine_takes(beat, sector):
                continue
            if stored < PAGE_TRACKS:
                tracks.append(beat & ENGINE_MASK)
                stored += 1
            else:
                trunc = 1
                registers.count_track_drop()
    return tracks, trunc


def score_jet(sequence, jet, tracks, trunc, params, cone_r2):
    inside = [track for track in tracks if in_cone(track, jet, cone_r2)]
    inputs = network_inputs(select(sort_key(track) for track in inside))
    return JetResult(sequence, jet, len(inside), trunc, network(inputs, params), inputs)


def run_engine(sector, bc0, bc1, jets, registers):
    pages0, _ = split_events(bc0, is_beat_end, lambda beat: field(beat, 7, 0))
    pages1, _ = split_events(bc1, is_beat_end, lambda beat: field(beat, 7, 0))
    jet_events, waiting = split_events(jets, is_jet_end, jet_event)
    params = registers.network_parameters()

    # Only pages closed on both streams can be gathered.
    closed = min(len(pages0), len(pages1))
    jet_groups = [jets for _, jets in jet_events] + [waiting]

    results = []
    for sequence in range(min(closed, len(jet_groups))):
        tag0, beats0 = pages0[sequence]
        tag1, beats1 = pages1[sequence]
        if tag0 != tag1:
            raise ValueError(f"event {sequence} ends as {tag0} on stream 0 and {tag1} on stream 1")
        if sequence < len(jet_events) and jet_events[sequence][0] != tag0:
            raise ValueError(f"event {sequence} is {tag0} on the tracks and {jet_events[sequence][0]} on the jets")

        tracks, trunc = fill_page(sector, (beats0, beats1), registers)
        for jet in jet_groups[sequence]:
            if jet_event(jet) != tag0:
                raise ValueError(f"jet of event {jet_event(jet)} arrives in event {tag0}")
            results.append(score_jet(sequence, jet, tracks, trunc, params, registers.cone_r2))
            registers.count_jet_scored()
    return results


# TAGGER

def realign(streams):
    kinds = ((is_track_end, track_event), (is_track_end, track_event), (is_jet_end, jet_event))
    starts = []
    drops = 0

    # Every stream drops up to and including its next end-of-event word.
    for words, (is_end, _) in zip(streams, kinds):
        position = next((i + 1 for i, word in enumerate(words) if is_end(word)), len(words))
        drops += position
        starts.append(position)
    if any(start >= len(words) for start, words in zip(starts, streams)):
        return [[] for _ in streams], drops, None

    heads = [event_of(words[start]) for words, start, (_, event_of) in zip(streams, starts, kinds)]
    newest = [tag for tag in heads if all((tag - other) % 256 <= 127 for other in heads)]
    if not newest:
        raise ValueError(f"stream heads {heads} do not lie within 127 events")
    first = newest[0]

    # Streams that are behind drop whole events.
    admitted = []
    for words, start, (is_end, event_of) in zip(streams, starts, kinds):
        position = start
        while position < len(words) and event_of(words[position]) != first:
            while position < len(words) and not is_end(words[position]):
                position += 1
            position += 1
        drops += min(position, len(words)) - start
        admitted.append(list(words[position:]))
    if any(not words for words in admitted):
        return [[] for _ in streams], drops, None
    return admitted, drops, first


@dataclasses.dataclass
class TaggerRun:
    tagged: list
    bc0: list
    bc1: list
    engine_jets: list
    engine_results: list
    registers: TaggerRegisters
    first_event: int


def run_tagger(trk0, trk1, jets, writes):
    registers = configure(writes)
    (trk0, trk1, jets), drops, first = realign((trk0, trk1, jets))
    registers.realign_drops = min(drops, COUNTER_MAX)
    registers.aligned = int(first is not None)

    bc0 = [broadcast_word(word) for word in trk0]
    bc1 = [broadcast_word(word) for word in trk1]

    engine_jets = []
    engine_results = []
    merged = []
    for sector in range(SECTORS):
        routed = [jet for jet in jets if is_jet_end(jet) or jet_sector(jet) == sector]
        results = run_engine(sector, bc0, bc1, routed, registers.engines[sector])
        engine_jets.append(routed)
        engine_results.append(results)
        threshold = registers.thresholds[sector]
        merged += [(result.sequence, result.index, result.tagged_word(threshold)) for result in results]

    tagged = [word for _, _, word in sorted(merged)]
    return TaggerRun(tagged, bc0, bc1, engine_jets, engine_results, registers, first)
