from collections import deque, namedtuple

OVERLAP = 6

GRAY = ((0, 0), (0, 1), (1, 1), (1, 0))

# recursion and soft output limits
STEP_SPREAD = 95
CANDIDATE_SPREAD = 190
RELATIVE_MAX = 95


def gray_bits(level):
    return GRAY[level]


def branch_metric(y, levels, p, c):
    return abs(y - levels[4 * p + c])


# BRANCH METRIC TABLES

_table_cache = {}


def metric_table(levels):
    """Row y + 32 holds the 16 branch metrics of sample y, indexed 4p + c."""
    key = tuple(levels)
    table = _table_cache.get(key)
    if table is None:
        for level in key:
            assert -64 <= level <= 63, level
        table = tuple(tuple(branch_metric(y, key, p, c) for p in range(4) for c in range(4))
                      for y in range(-32, 32))
        if len(_table_cache) > 64:
            _table_cache.clear()
        _table_cache[key] = table
    return table


# TRELLIS STEPS

def forward_step(prev, bm):
    sums = [prev[p] + bm[4 * p + c] for p in range(4) for c in range(4)]
    assert max(sums) - min(sums) <= CANDIDATE_SPREAD
    metrics = [min(sums[c], sums[4 + c], sums[8 + c], sums[12 + c]) for c in range(4)]
    assert max(metrics) - min(metrics) <= STEP_SPREAD
    return metrics


def backward_step(nxt, bm):
    sums = [bm[4 * c + n] + nxt[n] for c in range(4) for n in range(4)]
    assert max(sums) - min(sums) <= CANDIDATE_SPREAD
    metrics = [min(sums[4 * c], sums[4 * c + 1], sums[4 * c + 2], sums[4 * c + 3])
               for c in range(4)]
    assert max(metrics) - min(metrics) <= STEP_SPREAD
    return metrics


# TILE

def tile_detect(window, dfe, levels, overlap=None):
    """Decide the four core symbols of one window.

    Returns (level, rel_left, rel_right, disagree) per core symbol.
    """
    if overlap is None:
        overlap = OVERLAP
    width = 4 + 2 * overlap
    assert len(window) == width and len(dfe) == 4
    table = metric_table(levels)
    rows = []
    for y in window:
        assert -32 <= y <= 31, y
        rows.append(table[y + 32])

    # forward recursion
    alpha = []
    metrics = [0, 0, 0, 0]
    for j in range(overlap + 4):
        metrics = forward_step(metrics, rows[j])
        alpha.append(metrics)

    # backward recursion
    beta = [None] * width
    metrics = [0, 0, 0, 0]
    beta[width - 1] = metrics
    for j in range(width - 2, overlap - 1, -1):
        metrics = backward_step(metrics, rows[j + 1])
        beta[j] = metrics

    # soft output
    results = []
    for k in range(4):
        j = overlap + k
        a = alpha[j]
        b = beta[j]
        score = []
        for c in range(4):
            rel_a = a[c] - a[0]
            rel_b = b[c] - b[0]
            assert -RELATIVE_MAX <= rel_a <= RELATIVE_MAX
            assert -RELATIVE_MAX <= rel_b <= RELATIVE_MAX
            score.append(rel_a + rel_b)
        level = score.index(min(score))
        rel_left = min(15, abs(min(score[2], score[3]) - min(score[0], score[1])))
        rel_right = min(15, abs(min(score[1], score[2]) - min(score[0], score[3])))
        results.append((level, rel_left, rel_right, int(level != dfe[k])))
    return results


# PACKING

def pack_fields(values, width):
    word = 0
    mask = (1 << width) - 1
    for index, value in enumerate(values):
        word |= (value & mask) << (width * index)
    return word


def pack_symbols(symbols):
    """Gray bits and reliabilities of (level, rel_left, rel_right) symbols."""
    data = 0
    rel = 0
    for q, (level, rel_left, rel_right) in enumerate(symbols):
        left, right = GRAY[level]
        data |= (left << (2 * q)) | (right << (2 * q + 1))
        rel |= (rel_left << (8 * q)) | (rel_right << (8 * q + 4))
    return data, rel


def beat_windows(previous, current, following, overlap=None):
    """The eight tile windows of the current beat."""
    if overlap is None:
        overlap = OVERLAP
    stream = list(previous) + list(current) + list(following)
    width = 4 + 2 * overlap
    return [stream[32 + 4 * t - overlap:32 + 4 * t - overlap + width] for t in range(8)]


# CONFIGURATION

class Config:
    def __init__(self, levels, burst_len=0, shift=0, erase_max=0, enable=1, log_arm=0):
        self.levels = tuple(levels)
        self.burst_len = burst_len
        self.shift = shift
        self.erase_max = erase_max
        self.enable = enable
        self.log_arm = log_arm
        assert len(self.levels) == 16
        assert all(-64 <= level <= 63 for level in self.levels)
        assert 0 <= burst_len <= 15 and 0 <= shift <= 3 and 0 <= erase_max <= 31


# RECORDS

Output = namedtuple("Output", "strobe beat data rel erase kind cw_number")


class Codeword:
    __slots__ = ("erase_max", "records", "minimums", "dropped", "complete", "number",
                 "threshold", "bins")

    def __init__(self, erase_max):
        self.erase_max = erase_max
        self.records = []
        self.minimums = []  # per PAM4 symbol, lower of its two reliabilities
        self.dropped = False
        self.complete = False
        self.number = None
        self.threshold = None
        self.bins = None


class Record:
    __slots__ = ("strobe", "beat", "data", "rel", "erase", "kind", "codeword")

    def __init__(self, strobe, beat, symbols, kind, codeword=None):
        self.strobe = strobe
        self.beat = beat
        self.data, self.rel = pack_symbols(symbols)
        self.erase = 0 if kind == "pass" else None  # a codeword's flags are set at its end
        self.kind = kind
        self.codeword = codeword

    @property
    def cw_number(self):
        return None if self.codeword is None else self.codeword.number

    def output(self):
        return Output(self.strobe, self.beat, self.data, self.rel, self.erase, self.kind,
                      self.cw_number)


class Beat:
    __slots__ = ("number", "mod85", "samples", "dfe", "lock", "cw_beat", "cw_offset",
                 "cfg", "arm", "symbols")

    def __init__(self, number, mod85, samples, dfe, control, cfg, arm):
        self.number = number
        self.mod85 = mod85
        self.samples = samples
        self.dfe = dfe
        self.lock, self.cw_beat, self.cw_offset = control
        self.cfg = cfg
        self.arm = arm
        self.symbols = None  # (level, rel_left, rel_right) after burst marking


# DETECTOR

PASS, WAIT, FRAME = "pass", "wait", "frame"
LOG_DEPTH = 256
LOG_LOST_MAX = 65535
MASK32 = 0xFFFFFFFF


def erase_threshold(bins, erase_max):
    below = 0
    threshold = 0
    for value in range(16):
        below += bins[value]
        if below > erase_max:
            break
        threshold = value + 1
    return threshold


class Detector:
    def __init__(self, overlap=None):
        self.overlap = OVERLAP if overlap is None else overlap
        assert 4 <= self.overlap <= 8
        self.log_memory = [None] * LOG_DEPTH  # SRAM content, kept through reset()
        self.reset()

    def reset(self):
        """Reset of the dsp domain alone."""
        # results
        self.records = []
        self.output = []
        self.snapshots = []
        self.log = []  # entries since the last arming, entry k at index k

        # counters and status
        self.beat_count = 0
        self.cw_count = 0
        self.cw_dropped = 0
        self.log_count = 0
        self.log_lost = 0
        self.cfg_beat = 0
        self.loaded = False
        self.framing = False
        self.log_armed = False

        # input stage
        self.cfg = None
        self.arm_pending = False
        self.beat_mod85 = 0
        self.pending = []  # accepted beats not yet written
        self.previous_samples = [0] * 32
        self.kept_flags = [0] * 15

        # realigner
        self.state = PASS
        self.lock_armed = False
        self.frame_beat = None
        self.frame_offset = None
        self.codeword = None
        self.aligned = 0
        self.queue = deque()

    @property
    def log_full(self):
        return self.log_count >= LOG_DEPTH

    def load(self, cfg):
        self.cfg = cfg
        self.loaded = True
        self.cfg_beat = self.beat_count

        # A load with LOG_ARM clear leaves the log as it is. Two loads with no beat between
        # them tag the same beat, so an arm request is kept until that beat.
        self.arm_pending = self.arm_pending or bool(cfg.log_arm)

    def accept(self, samples, dfe, cw_lock, cw_beat, cw_offset):
        if not self.loaded or not self.cfg.enable:
            return False
        assert len(samples) == 32 and len(dfe) == 32
        assert all(-32 <= y <= 31 for y in samples) and all(0 <= d <= 3 for d in dfe)
        assert 0 <= cw_beat <= 127 and 0 <= cw_offset <= 31

        beat = Beat(self.beat_count, self.beat_mod85, list(samples), list(dfe),
                    (int(bool(cw_lock)), cw_beat, cw_offset), self.cfg, self.arm_pending)
        self.arm_pending = False
        self.beat_count = (self.beat_count + 1) & MASK32

        # Counted apart from the 32-bit number, which would repeat a value modulo 85 at its
        # wrap and move the codeword phase.
        self.beat_mod85 = (self.beat_mod85 + 1) % 85
        self.pending.append(beat)

        # detect the beat before this one
        if len(self.pending) >= 2:
            self.detect(self.pending[-2], beat)

        # write the beat two before this one
        if len(self.pending) == 3:
            self.realign(self.pending[0], self.pending[1])
            self.previous_samples = self.pending[0].samples
            del self.pending[0]
            self.drain()
        return True

    # TILES, BURST MARKING AND LOG

    def detect(self, beat, following):
        if len(self.pending) >= 3:
            previous = self.pending[-3].samples
        else:
            previous = self.previous_samples
        windows = beat_windows(previous, beat.samples, following.samples, self.overlap)
        results = []
        for t in range(8):
            results += tile_detect(windows[t], beat.dfe[4 * t:4 * t + 4], beat.cfg.levels,
                                   self.overlap)

        # burst marking
        flags = self.kept_flags + [result[3] for result in results]
        burst = beat.cfg.burst_len
        shift = beat.cfg.shift
        symbols = []
        for s, (level, rel_left, rel_right, _) in enumerate(results):
            if burst and any(flags[15 + s - burst:15 + s]):
                rel_left >>= shift
                rel_right >>= shift
            symbols.append((level, rel_left, rel_right))
        beat.symbols = symbols
        self.kept_flags = flags[-15:]

        # burst log
        if beat.arm:
            self.log_armed = True
            self.log_count = 0
            self.log_lost = 0
            self.log = []
        mask = pack_fields(flags[15:], 1)
        if mask and self.log_armed:
            if self.log_count < LOG_DEPTH:
                entry = (beat.number, mask)
                self.log_memory[self.log_count] = entry
                self.log.append(entry)
                self.log_count += 1
            else:
                self.log_lost = min(LOG_LOST_MAX, self.log_lost + 1)

    # REALIGNER

    def realign(self, beat, following):
        lock = beat.lock

        # loss of lock
        # Only a codeword that has started is dropped. One that would have started in this
        # beat is not counted, because the beat passes through whole.
        if not lock and self.state == FRAME:
            if self.codeword is not None:
                self.drop()
            self.state = PASS
        elif not lock and self.state == WAIT:
            self.state = PASS

        # lock capture
        if self.state == PASS:
            if not lock:
                self.lock_armed = True
            elif self.lock_armed:
                self.frame_beat = beat.cw_beat
                self.frame_offset = beat.cw_offset
                self.state = WAIT
        if self.state == WAIT and beat.mod85 == self.frame_beat:
            self.state = FRAME
            self.aligned = 0
        self.framing = self.state == FRAME  # waiting reads as not framing

        if self.state != FRAME:
            self.write(Record(0, beat.mod85, beat.symbols, "pass"))
            return

        # aligned beat
        offset = self.frame_offset
        if self.aligned == 0:
            self.codeword = Codeword(beat.cfg.erase_max)
        if offset and not following.lock:
            # The next beat drops this codeword, so an aligned beat that reaches into it is
            # not written.
            return
        symbols = beat.symbols[offset:] + following.symbols[:offset]
        record = Record(int(self.aligned == 0), beat.mod85, symbols, "cw", self.codeword)
        self.codeword.records.append(record)
        self.codeword.minimums += [min(rel_left, rel_right) for _, rel_left, rel_right in symbols]
        self.write(record)
        self.aligned = (self.aligned + 1) % 85
        if self.aligned == 0:
            self.finish()

    def drop(self):
        self.codeword.dropped = True
        self.codeword = None
        self.cw_dropped = (self.cw_dropped + 1) & MASK32

    def finish(self):
        codeword = self.codeword
        self.codeword = None

        # RS symbol minimums and histogram
        minimums = codeword.minimums
        rs_minimums = [min(minimums[5 * r:5 * r + 5]) for r in range(544)]
        bins = [0] * 16
        for value in rs_minimums:
            bins[value] += 1
        threshold = erase_threshold(bins, codeword.erase_max)

        # erasure flags
        for i, record in enumerate(codeword.records):
            erase = 0
            for q in range(32):
                if rs_minimums[(32 * i + q) // 5] < threshold:
                    erase |= 3 << (2 * q)
            record.erase = erase

        self.cw_count = (self.cw_count + 1) & MASK32
        codeword.number = self.cw_count
        codeword.threshold = threshold
        codeword.bins = bins
        codeword.complete = True
        self.snapshots.append((self.cw_count & 0xFFFF, threshold, bins))

    # CODEWORD BUFFER

    def write(self, record):
        self.records.append(record)
        self.queue.append(record)

    def drain(self):
        queue = self.queue
        while queue:
            record = queue[0]
            codeword = record.codeword
            if codeword is not None and not codeword.complete:
                if not codeword.dropped:
                    break
            else:
                self.output.append(record.output())
            queue.popleft()
