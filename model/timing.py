# ----------------------------------------------------------------------
# timing.py    Bit-exact model of the timing recovery unit
# ----------------------------------------------------------------------

# ======================================================================
# Constants
# ======================================================================

ONE_SAMPLE     = 1 << 12
LOOP_DELAY     = 9

INTEGRAL_MIN   = -(1 << 22)
INTEGRAL_MAX   = (1 << 22) - 1
CORRECTION_MAX = 1 << 10

SIXTH          = 2796203

# Segment start estimate, counted from the sample that starts it
ESTIMATE_FIRST   = 8
ESTIMATE_SAMPLES = 16
ESTIMATE_LAST    = ESTIMATE_FIRST + ESTIMATE_SAMPLES - 1
LINE_SAMPLES     = 32
POWER_SHIFT      = 7
CORDIC_STEPS     = 12
HALF_TURN        = 1 << 15
ARCTAN           = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]


# ======================================================================
# Arithmetic helpers
# ======================================================================

def round_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate16(value):
    return clamp(value, -32768, 32767)


def gains(cfg):
    timing = cfg['TIMING']
    return timing & 0x1F, (timing >> 8) & 0x1F


def start_level(cfg):
    return ((cfg['TIMING'] >> 16) & 0xFF) << 4


# ======================================================================
# Interpolator
# ======================================================================

def interpolate(window, mu):
    x_m, x_0, x_1, x_2 = window
    e1 = -2 * x_m - 3 * x_0 + 6 * x_1 - x_2
    e2 = 3 * x_m - 6 * x_0 + 3 * x_1
    e3 = -x_m + 3 * x_0 - 3 * x_1 + x_2
    s2 = e2 + round_half_up(e3 * mu, 12)
    s1 = e1 + round_half_up(s2 * mu, 12)
    return saturate16(x_0 + round_half_up(s1 * sixth(mu), 19))


def sixth(mu):
    return round_half_up(mu * SIXTH, 17)


# ======================================================================
# Segment start estimate
# ======================================================================

def power(i, q):
    a = round_half_up(i, POWER_SHIFT)
    b = round_half_up(q, POWER_SHIFT)
    return a * a + b * b


def arctan(x, y):
    """Angle of (x, y) in units of 2^-16 turn, by a vectoring CORDIC"""
    z = 0
    if x < 0:
        x, y, z = -x, -y, HALF_TURN
    for k in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ARCTAN[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ARCTAN[k]
    return z & 0xFFFF


def start_phase(cosine, sine):
    """Reference instant in 2^-12 samples, modulo 4 samples"""
    return round_half_up((-arctan(cosine, sine)) & 0xFFFF, 2) & 0x3FFF


# ======================================================================
# Timing recovery
# ======================================================================

class TimingLoop:

    def __init__(self, cfg):
        self.shift_p, self.shift_i = gains(cfg)
        self.level = start_level(cfg)
        self.window_i = [0, 0, 0, 0]
        self.window_q = [0, 0, 0, 0]
        self.sample = 0
        self.position = 0
        self.step = ONE_SAMPLE
        self.symbol_next = True
        self.previous = (0, 0)
        self.midpoint = (0, 0)
        self.previous_error = 0
        self.integral = 0
        self.pending = []
        self.interpolants = 0
        self.trace = []
        self.line = []
        self.count = 0
        self.trigger = None
        self.loaded = False
        self.cosine = 0
        self.sine = 0
        self.starts = []
        self.cancels = 0

    def segment_end(self):
        self.line = []
        self.count = 0
        self.trigger = None
        self.loaded = False

    def estimate(self, j, i, q, fill):
        """Trigger on the first strong sample, then sum the window after it"""
        if self.loaded:
            return
        value = power(i, q)
        if self.trigger is None:
            if not fill and value >= self.level:
                self.trigger = j
                self.cosine = 0
                self.sine = 0
            return
        k = j - self.trigger
        if k > ESTIMATE_LAST:
            return
        if fill:
            self.trigger = None
            self.cancels += 1
        elif k >= ESTIMATE_FIRST:
            if k % 4 == 0:
                self.cosine += value
            elif k % 4 == 2:
                self.cosine -= value
            elif k % 4 == 3:
                self.sine += value
            else:
                self.sine -= value

    def take(self, i, q, tags):
        """Enter one sample into the line, and return the interpolants of the one leaving it"""
        j = self.count
        self.count += 1
        self.estimate(j, i, q, tags[1])
        self.line.append((i, q, tags))
        if j < LINE_SAMPLES:
            self.interpolants = 0
            return None, []
        if self.trigger is not None and not self.loaded and j == self.trigger + LINE_SAMPLES:
            self.loaded = True
            tau = start_phase(self.cosine, self.sine)
            phase = tau & 0x1FFF
            self.position = phase & 0xFFF
            self.symbol_next = phase < ONE_SAMPLE
            self.starts.append({'sample': self.sample, 'trigger': self.trigger, 'tau': tau,
                                'cosine': self.cosine, 'sine': self.sine})
        i, q, tags = self.line.pop(0)
        return tags, self.push(i, q)

    def detect(self, symbol):
        gardner = ((symbol[0] - self.previous[0]) * self.midpoint[0]
                   + (symbol[1] - self.previous[1]) * self.midpoint[1])
        error = gardner + self.previous_error
        self.previous_error = gardner
        self.previous = symbol
        return error

    def filter(self, error):
        self.integral = clamp(self.integral + round_half_up(error, self.shift_i),
                              INTEGRAL_MIN, INTEGRAL_MAX)
        correction = round_half_up(error, self.shift_p) + round_half_up(self.integral, 12)
        return clamp(correction, -CORRECTION_MAX, CORRECTION_MAX)

    def push(self, i, q):
        n = self.sample
        self.sample += 1
        self.window_i = self.window_i[1:] + [i]
        self.window_q = self.window_q[1:] + [q]

        # Due loop update
        while self.pending and self.pending[0][0] + LOOP_DELAY <= n:
            self.step = ONE_SAMPLE - self.pending.pop(0)[1]

        # NCO step
        positions = []
        if self.position >= ONE_SAMPLE:
            self.position -= ONE_SAMPLE
        else:
            positions.append(self.position)
            after = self.position + self.step
            if after >= ONE_SAMPLE:
                self.position = after - ONE_SAMPLE
            else:
                positions.append(after)
                self.position = after + self.step - ONE_SAMPLE

        # Interpolants
        self.interpolants = len(positions)
        symbols = []
        for mu in positions:
            value = (interpolate(self.window_i, mu), interpolate(self.window_q, mu))
            if self.symbol_next:
                error = self.detect(value)
                correction = self.filter(error)
                self.pending.append((n, correction))
                self.trace.append({'sample': n, 'mu': mu, 'error': error,
                                   'integral': self.integral,
                                   'correction': correction})
                symbols.append(value)
            else:
                self.midpoint = value
            self.symbol_next = not self.symbol_next
        return symbols


def timing(cfg, stream, trace=None):
    loop = TimingLoop(cfg)
    out = []
    for beat in stream:
        if beat.get('eos'):
            loop.segment_end()
            out.append({'eos': True, 'cycle': beat['cycle']})
            continue
        # A symbol's cycle is that of the newest sample in its window, which
        # left the line at the arrival of the issuing sample
        tags, symbols = loop.take(beat['i'], beat['q'],
                                  (beat['rok'], beat.get('fill', 0), beat['cycle']))
        for i, q in symbols:
            out.append({'i': i, 'q': q, 'rok': tags[0], 'fill': tags[1],
                        'cycle': tags[2], 'issue': beat['cycle']})
    if trace is not None:
        trace.extend(loop.trace)
    return out
