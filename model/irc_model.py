BANDS = 4
NUM_TAPS = 3
TAP_WIDTH = 18
BANK_ENTRIES = 512
INIT_CYCLES = 512
CLEAR_CYCLES = 512
UPDATE_CYCLES = 14       # boundary to the update's last write, band 3 into memory B
WINDOW = 7
HALF_BAND = (-1, 0, 9, 16, 9, 0, -1)
WORD_MASK = 0xFFFFFFFF

# Top register addresses
CTRL = 0x000
STATUS = 0x001
SEG_LEN = 0x002
SEG_COUNT = 0x003
SEG_INDEX = 0x004
NEGATE = 0x005
BAND_BASE = 0x400
ACCUM_BASE = 0x800

# Band register offsets
LMS = 0x00
DELAY = 0x01
TAP_INDEX = 0x02
TAP_CMD = 0x03
TAP_WORD = 0x04
TAP_LIVE = 0x10


# ARITHMETIC

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def join_sample(i, q):
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


def band_address(band, offset):
    return BAND_BASE + 0x100 * band + offset


def accum_address(entry, band):
    return ACCUM_BASE + 4 * entry + band


# TAP WORD

def stored_width(num_taps):
    return min(TAP_WIDTH, 64 // num_taps)


def pack_taps(w_i, w_q):
    width = stored_width(len(w_i))
    drop = TAP_WIDTH - width
    mask = (1 << width) - 1
    word = 0
    for tap in range(len(w_i)):
        word |= ((w_i[tap] >> drop) & mask) << (width * 2 * tap)
        word |= ((w_q[tap] >> drop) & mask) << (width * (2 * tap + 1))
    return word


def unpack_taps(word, num_taps):
    width = stored_width(num_taps)
    drop = TAP_WIDTH - width
    w_i = [signed(word >> (width * 2 * tap), width) << drop for tap in range(num_taps)]
    w_q = [signed(word >> (width * (2 * tap + 1)), width) << drop for tap in range(num_taps)]
    return w_i, w_q


# ROTATIONS

def rotate_minus_j(i, q, n):
    """Multiply by (-j)^n."""
    n &= 3
    if n == 0:
        return i, q
    if n == 1:
        return q, -i
    if n == 2:
        return -i, -q
    return -q, i


def rotate_plus_j(i, q, n):
    """Multiply by j^n."""
    n &= 3
    if n == 0:
        return i, q
    if n == 1:
        return -q, i
    if n == 2:
        return -i, -q
    return q, -i


class Statistics:

    def __init__(self):
        self.y_saturated = 0
        self.e_saturated = 0
        self.tap_saturated = 0
        self.errors_formed = 0
        self.errors_valid = 0
        self.errors_used = 0
        self.errors_dropped = 0
        self.boundaries = 0


class Band:

    def __init__(self, index, num_taps, statistics):
        self.index = index
        self.num_taps = num_taps
        self.statistics = statistics
        self.edge = 0

        # CONFIGURATION
        self.adapt = False
        self.mu_shift = 16
        self.delay = 1
        self.tap_index = 0
        self.tap_word = 0

        # FIR
        self.x_valid = False            # S2
        self.x_history = []             # every valid input sample, oldest first
        self.product_valid = False      # S3
        self.product_x = (0, 0)
        self.product_sum = (0, 0)
        self.out_valid = False          # S4
        self.out_word = 0
        self.ref_valid = False
        self.ref_word = 0
        self.outputs = []               # every valid y word, oldest first
        self.fill = 0

        # TAPS
        self.w_i = [0] * num_taps
        self.w_q = [0] * num_taps

        # LMS
        self.pointer = 0
        self.error = None               # S8: (e_i, e_q, phase, newest)
        self.updates = [None, None, None]   # S9, S10, S11
        self.s2_loads = [-1] * 8        # sample index loaded into S2, by edge mod 8

        # TAP BANK
        self.bank = [0] * BANK_ENTRIES
        self.holding = 0

    # REGISTERS

    def write(self, offset, data):
        if offset == LMS:
            self.adapt = bool(data & 1)
            self.mu_shift = (data >> 8) & 0x1F
        elif offset == DELAY:
            self.delay = min(max(data & 0x7FF, 1), 1024)
            self.fill = 0
        elif offset == TAP_INDEX:
            self.tap_index = data & 0x1FF
        elif TAP_WORD <= offset < TAP_WORD + 4:
            shift = 32 * (offset - TAP_WORD)
            self.tap_word = (self.tap_word & ~(WORD_MASK << shift)) | (data & WORD_MASK) << shift

    def read(self, offset):
        if offset == LMS:
            return self.mu_shift << 8 | int(self.adapt)
        if offset == DELAY:
            return self.delay
        if offset == TAP_INDEX:
            return self.tap_index
        if TAP_WORD <= offset < TAP_WORD + 4:
            return (self.tap_word >> (32 * (offset - TAP_WORD))) & WORD_MASK
        tap, component = divmod(offset - TAP_LIVE, 2)
        if offset >= TAP_LIVE and tap < self.num_taps:
            return (self.w_q[tap] if component else self.w_i[tap]) & WORD_MASK
        return 0

    def read_entry(self):
        self.tap_word = self.bank[self.tap_index]

    def write_entry(self):
        self.bank[self.tap_index] = self.tap_word

    # SEGMENTS

    def arm(self, entry):
        self.holding = self.bank[entry]

    def boundary(self, store_entry, start_entry, next_entry):
        stored = None
        if store_entry is not None:
            stored = pack_taps(self.w_i, self.w_q)
            self.bank[store_entry] = stored
        if start_entry is not None:
            word = stored if store_entry == start_entry else self.holding
            self.w_i, self.w_q = unpack_taps(word, self.num_taps)
            self.holding = self.bank[next_entry]

    # PIPELINE

    def sample(self, index):
        if index < 0:
            return 0, 0
        return self.x_history[index]

    def clock(self, in_valid, in_word, err_valid, err_word, err_phase, swap):
        self.edge += 1
        edge = self.edge
        num_taps = self.num_taps

        # S4 output and delay line
        if self.product_valid:
            x_i, x_q = self.product_x
            sum_i, sum_q = self.product_sum
            y_i = x_i + (sum_i >> 7)
            y_q = x_q + (sum_q >> 7)
            if not -32768 <= y_i <= 32767 or not -32768 <= y_q <= 32767:
                self.statistics.y_saturated += 1
            self.out_word = join_sample(saturate(y_i, 16), saturate(y_q, 16))
            self.ref_valid = self.fill >= self.delay
            if self.ref_valid:
                self.ref_word = self.outputs[len(self.outputs) - self.delay]
            self.outputs.append(self.out_word)
            self.fill += 1
        else:
            self.ref_valid = False
        self.out_valid = self.product_valid

        # S3 products with the taps of this cycle
        if self.x_valid:
            newest = len(self.x_history) - 1
            sum_i = 0
            sum_q = 0
            for tap in range(num_taps):
                x_i, x_q = self.sample(newest - tap)
                xi = x_i >> 4
                xq = x_q >> 4
                wi = self.w_i[tap] >> 8
                wq = self.w_q[tap] >> 8
                sum_i += xi * wi + xq * wq
                sum_q += xi * wq - xq * wi
            self.product_x = self.x_history[newest]
            self.product_sum = (sum_i, sum_q)
        self.product_valid = self.x_valid

        # S2 input register
        self.x_valid = in_valid
        if in_valid:
            self.x_history.append(split_sample(in_word))
            self.s2_loads[edge & 7] = len(self.x_history) - 1
        else:
            self.s2_loads[edge & 7] = -1

        # S8 to S12
        if swap is not None:
            # An error still at S8 is dropped and does not advance the pointer
            if self.error is not None and self.adapt:
                self.statistics.errors_dropped += 1
            self.updates = [None, None, None]
            self.boundary(*swap)
        else:
            first = self.updates[1]
            second = self.updates[2]
            if second is not None:
                self.apply(second[1], second[3])
            if first is not None:
                self.apply(first[0], first[2])
            self.updates = [self.regress(), self.updates[0], self.updates[1]]

        # S8 error register
        self.error = None
        if err_valid:
            newest = self.s2_loads[(edge - 6) & 7]
            e_i = signed(err_word, 12)
            e_q = signed(err_word >> 12, 12)
            self.error = (e_i, e_q, err_phase, newest)

    def regress(self):
        if self.error is None or not self.adapt:
            return None
        e_i, e_q, phase, newest = self.error
        centre = newest - 3
        assert newest >= 0 and centre & 3 == phase, "regressor alignment"
        taps = (self.pointer, (self.pointer + 1) % self.num_taps)
        self.pointer = (self.pointer + 2) % self.num_taps
        self.statistics.errors_used += 1
        shift = self.mu_shift
        steps = []
        for tap in taps:
            x_i, x_q = self.sample(centre - tap)
            r_i, r_q = rotate_plus_j(x_i >> 4, x_q >> 4, phase)
            p_i = e_i * r_i - e_q * r_q
            p_q = e_i * r_q + e_q * r_i
            if shift:
                rounding = 1 << (shift - 1)
                p_i = (p_i + rounding) >> shift
                p_q = (p_q + rounding) >> shift
            steps.append((p_i, p_q))
        return taps[0], taps[1], steps[0], steps[1]

    def apply(self, tap, step):
        w_i = self.w_i[tap] - step[0]
        w_q = self.w_q[tap] - step[1]
        limit = 1 << (TAP_WIDTH - 1)
        if not -limit <= w_i < limit or not -limit <= w_q < limit:
            self.statistics.tap_saturated += 1
        self.w_i[tap] = saturate(w_i, TAP_WIDTH)
        self.w_q[tap] = saturate(w_q, TAP_WIDTH)


class ErrorFormer:

    def __init__(self, index, statistics):
        self.index = index
        self.statistics = statistics
        self.negate = False

        # S5
        self.a_valid = False
        self.a = (0, 0)
        self.a_n = 0
        self.b_valid = False
        self.b = (0, 0)
        self.count = 0

        # S6 window, newest first: (d_i, d_q, n, clean, segment)
        self.window = []
        self.pairs = 0
        self.shifted = False
        self.holdoff = 0

        # S7
        self.err_valid = False
        self.err_word = 0
        self.err_phase = 0

    def clock(self, a_valid, a_word, b_valid, b_word, strobe, segment,
              mismatch, init_done, neighbour_delay):
        power = None

        # S7 half-band output
        self.err_valid = False
        if self.shifted and self.pairs >= WINDOW and (self.pairs - WINDOW) % 2 == 0:
            w = self.window
            h_i = -w[0][0] + 9 * w[2][0] + 16 * w[3][0] + 9 * w[4][0] - w[6][0]
            h_q = -w[0][1] + 9 * w[2][1] + 16 * w[3][1] + 9 * w[4][1] - w[6][1]
            e_i = (h_i + 256) >> 9
            e_q = (h_q + 256) >> 9
            if not -2048 <= e_i <= 2047 or not -2048 <= e_q <= 2047:
                self.statistics.e_saturated += 1
            e_i = saturate(e_i, 12)
            e_q = saturate(e_q, 12)
            self.err_word = (e_q & 0xFFF) << 12 | (e_i & 0xFFF)
            self.err_phase = w[3][2]
            self.err_valid = w[0][3] and not mismatch and init_done
            self.statistics.errors_formed += 1
            if self.err_valid:
                self.statistics.errors_valid += 1
                power = (w[0][4], e_i * e_i + e_q * e_q)

        # S6 rotation, difference and window
        self.shifted = False
        if self.a_valid and self.b_valid:
            a_i, a_q = rotate_minus_j(self.a[0], self.a[1], self.a_n)
            b_i, b_q = rotate_plus_j(self.b[0], self.b[1], self.a_n)
            if self.negate:
                d = (a_i + b_i, a_q + b_q)
            else:
                d = (a_i - b_i, a_q - b_q)
            clean = self.holdoff == 0 and not strobe
            self.window = [(d[0], d[1], self.a_n, clean, segment)] + self.window[:WINDOW - 1]
            self.pairs += 1
            self.shifted = True
        elif self.a_valid:
            self.window = []
            self.pairs = 0

        # Hold-off counter
        if strobe:
            self.holdoff = neighbour_delay + 11
        elif self.a_valid and self.holdoff:
            self.holdoff -= 1

        # S5 input registers
        self.a_valid = a_valid
        if a_valid:
            self.a = split_sample(a_word)
            self.a_n = self.count & 3
            self.count += 1
        self.b_valid = b_valid
        if b_valid:
            self.b = split_sample(b_word)

        return power


class Boundary:

    def __init__(self, cycle, first, final, segment, seg_count):
        self.cycle = cycle
        self.first = first
        self.final = final
        self.ending = None if first else segment - 1
        self.starting = None if final else segment
        self.store_entry = None if first else (segment - 1) % seg_count
        self.start_entry = None if final else segment % seg_count
        self.next_entry = (segment + 1) % seg_count
        self.ending_entry = self.store_entry
        self.sweep_end = self.store_entry == seg_count - 1


class Sequencer:

    IDLE = 0
    ARMED = 1
    RUNNING = 2

    def __init__(self):
        self.state = self.IDLE
        self.seg_len_register = 256
        self.seg_count_register = 1
        self.seg_len = 256
        self.seg_count = 1
        self.run_bit = False
        self.armed_at = 0
        self.next_boundary = 0
        self.segment = 0            # segments started since arming
        self.stop = False
        self.active = None          # segment seen at S5, registered at P+1
        self.current_entry = 0

    def arm(self, cycle, seg_len, seg_count):
        self.state = self.ARMED
        self.seg_len = seg_len
        self.seg_count = seg_count
        self.armed_at = cycle
        self.segment = 0
        self.stop = False

    def decide(self, cycle, all_valid):
        if self.state == self.ARMED:
            if cycle - self.armed_at >= 8 and all_valid:
                self.state = self.RUNNING
                self.next_boundary = cycle + self.seg_len
                return Boundary(cycle, True, False, 0, self.seg_count)
        elif self.state == self.RUNNING and cycle == self.next_boundary:
            self.segment += 1
            self.next_boundary = cycle + self.seg_len
            if self.stop:
                self.state = self.IDLE
                return Boundary(cycle, False, True, self.segment, self.seg_count)
            return Boundary(cycle, False, False, self.segment, self.seg_count)
        return None


class IrcTop:

    def __init__(self, num_taps=NUM_TAPS):
        self.num_taps = num_taps
        self.statistics = Statistics()
        self.cycle = 0                  # edges since rst_n
        self.bands = [Band(k, num_taps, self.statistics) for k in range(BANDS)]
        self.formers = [ErrorFormer(k, self.statistics) for k in range(BANDS)]
        self.sequencer = Sequencer()
        self.boundaries = []
        self.recent = []

        # PIN AND STRIP REGISTERS
        self.s0_valid = 0
        self.s0_words = [0] * BANDS
        self.s1_valid = 0
        self.s1_words = [0] * BANDS

        # STATUS AND CONFIGURATION
        self.init_done_at = INIT_CYCLES + 2
        self.mismatch = False
        self.cmd_error = False
        self.clear_until = 0
        self.clear_waiting = False
        self.sweep_done = False
        self.delays = [1] * BANDS       # top copy for the hold-off

        # ERROR POWER
        self.segment_sums = {}
        self.segment_entries = {}
        self.accumulators = [[0] * BANDS for _ in range(BANK_ENTRIES)]

        self.det = [[] for _ in range(BANDS)]

    @property
    def init_done(self):
        return self.cycle >= self.init_done_at

    @property
    def clear_busy(self):
        return self.clear_waiting or self.cycle < self.clear_until

    def update_within(self, cycles):
        return any(b.ending is not None and b.cycle + cycles > self.cycle for b in self.recent)

    # SEQ_BUSY falls when the update's last write has been taken by the
    # memories, in the cycle in which SWEEP_DONE can be set.
    @property
    def seq_busy(self):
        return self.sequencer.state != Sequencer.IDLE or self.update_within(UPDATE_CYCLES)

    # CLOCK

    def clock(self, valid=0, words=(0, 0, 0, 0)):
        previous = self.cycle
        self.cycle += 1
        edge = self.cycle
        bands = self.bands

        # Signals during the previous cycle
        outs = [(b.out_valid, b.out_word) for b in bands]
        refs = [(b.ref_valid, b.ref_word) for b in bands]
        errs = [(f.err_valid, f.err_word, f.err_phase) for f in self.formers]
        strobe = False
        swap = None
        for boundary in self.recent:
            if boundary.cycle + 1 == previous:
                strobe = True
            if boundary.cycle + UPDATE_CYCLES == edge and boundary.ending is not None:
                self.accumulate(boundary)
            if boundary.cycle + 4 == edge:
                swap = (boundary.store_entry, boundary.start_entry, boundary.next_entry)
        self.recent = [b for b in self.recent if b.cycle + UPDATE_CYCLES > edge]
        if self.clear_waiting and not self.update_within(UPDATE_CYCLES):
            self.clear_waiting = False
            self.clear_accumulators(edge)
        segment = self.sequencer.active
        mismatch = self.mismatch
        init_done = self.init_done

        # Sequencer decision at S0
        decided = self.sequencer.decide(previous, self.s0_valid == 0xF)
        if decided is not None:
            self.boundaries.append(decided)
            self.recent.append(decided)
            self.statistics.boundaries += 1
            self.sequencer.active = decided.starting
            if decided.starting is not None:
                self.segment_entries[decided.starting] = decided.start_entry
                self.sequencer.current_entry = decided.start_entry

        # Partitions
        for k in range(BANDS):
            bands[k].clock((self.s1_valid >> k) & 1, self.s1_words[k],
                           errs[k][0], errs[k][1], errs[k][2], swap)
            if bands[k].out_valid:
                self.det[k].append(bands[k].out_word)

        # Error formers and error power
        for k in range(BANDS):
            neighbour = (k + 1) % BANDS
            power = self.formers[k].clock(outs[k][0], outs[k][1],
                                          refs[neighbour][0], refs[neighbour][1],
                                          strobe, segment, mismatch, init_done,
                                          self.delays[neighbour])
            if power is not None and power[0] is not None:
                sums = self.segment_sums.setdefault(power[0], [0] * BANDS)
                sums[k] = min(sums[k] + power[1], WORD_MASK)

        # Mismatch status
        if self.s0_valid not in (0, 0xF):
            self.mismatch = True

        self.s1_valid = self.s0_valid
        self.s1_words = self.s0_words
        self.s0_valid = valid
        self.s0_words = list(words)

    def accumulate(self, boundary):
        sums = self.segment_sums.pop(boundary.ending, [0] * BANDS)
        entry = self.accumulators[boundary.ending_entry]
        for k in range(BANDS):
            entry[k] = min(entry[k] + sums[k], WORD_MASK)
        if boundary.sweep_end:
            self.sweep_done = True

    def clear_accumulators(self, cycle):
        self.accumulators = [[0] * BANDS for _ in range(BANK_ENTRIES)]
        self.clear_until = cycle + CLEAR_CYCLES
        self.sweep_done = False

    # REGISTER PORT

    def write(self, address, data):
        sequencer = self.sequencer
        if address == CTRL:
            if data & 1:
                if sequencer.state == Sequencer.IDLE:
                    if self.init_done and not self.clear_busy:
                        sequencer.run_bit = True
                        sequencer.arm(self.cycle, sequencer.seg_len_register,
                                      sequencer.seg_count_register)
                        for band in self.bands:
                            band.arm(0)
                    else:
                        self.cmd_error = True
            else:
                sequencer.run_bit = False
                if sequencer.state == Sequencer.ARMED:
                    sequencer.state = Sequencer.IDLE
                elif sequencer.state == Sequencer.RUNNING:
                    sequencer.stop = True
            if data & 2:
                if sequencer.state == Sequencer.IDLE and self.init_done and not self.clear_busy:
                    # A clear behind the final boundary starts once that
                    # update is written, so the update cannot set SWEEP_DONE
                    # again over cleared entries.
                    if self.update_within(UPDATE_CYCLES):
                        self.clear_waiting = True
                    else:
                        self.clear_accumulators(self.cycle)
                else:
                    self.cmd_error = True
        elif address == STATUS:
            if data & 4:
                self.mismatch = False
            if data & 8:
                self.cmd_error = False
            if data & 0x20:
                self.sweep_done = False
        elif address == SEG_LEN:
            sequencer.seg_len_register = max(data & 0xFFFF, 64)
        elif address == SEG_COUNT:
            sequencer.seg_count_register = min(max(data & 0x3FF, 1), 512)
        elif address == NEGATE:
            for k in range(BANDS):
                self.formers[k].negate = bool((data >> k) & 1)
        elif BAND_BASE <= address < ACCUM_BASE:
            k, offset = divmod(address - BAND_BASE, 0x100)
            band = self.bands[k]
            if offset == TAP_CMD:
                command = data & 3
                if command == 1:
                    band.read_entry()
                elif command == 2:
                    if sequencer.state == Sequencer.IDLE and self.init_done:
                        band.write_entry()
                    else:
                        self.cmd_error = True
            else:
                band.write(offset, data)
                if offset == DELAY:
                    self.delays[k] = band.delay

    def read(self, address):
        sequencer = self.sequencer
        if address == CTRL:
            return int(sequencer.run_bit)
        if address == STATUS:
            return (int(self.init_done)
                    | int(sequencer.state != Sequencer.IDLE) << 1
                    | int(self.mismatch) << 2
                    | int(self.cmd_error) << 3
                    | int(self.clear_busy) << 4
                    | int(self.sweep_done) << 5
                    | int(self.seq_busy) << 6)
        if address == SEG_LEN:
            return sequencer.seg_len_register
        if address == SEG_COUNT:
            return sequencer.seg_count_register
        if address == SEG_INDEX:
            return sequencer.current_entry
        if address == NEGATE:
            return sum(int(f.negate) << k for k, f in enumerate(self.formers))
        if BAND_BASE <= address < ACCUM_BASE:
            k, offset = divmod(address - BAND_BASE, 0x100)
            return self.bands[k].read(offset)
        if ACCUM_BASE <= address < 0x1000:
            entry, k = divmod(address - ACCUM_BASE, 4)
            return self.accumulators[entry][k]
        return 0
