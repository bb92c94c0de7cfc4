import numpy as np

FRAME = 32
OVERLAP = 8
SLOTS = 24
DATA_BITS = 14
PORT_BITS = 12
TWIDDLE_ONE = 8192
INDEX_CAP = (1 << 22) - 1
TRAIN_CAPTURE = 256
LAG_RANGE = 16
SUM_FIRST = 16
SUM_LAST = 239
ORDERS = 3


# ROUNDING AND SATURATION

def rnd(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    half = np.int64(1) << (shift - 1)
    return np.where(value >= 0, (value + half) >> shift, -((-value + half) >> shift))


def sat(value, width, stats=None, key=None):
    value = np.asarray(value, dtype=np.int64)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if stats is not None:
        stats[key] = stats.get(key, 0) + int(np.count_nonzero((value < low) | (value > high)))
    return np.clip(value, low, high)


def cmul(ar, ai, br, bi):
    ar = np.asarray(ar, dtype=np.int64)
    ai = np.asarray(ai, dtype=np.int64)
    return ar * br - ai * bi, ar * bi + ai * br


def round_half_away(value):
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


def sign_extend(value, width):
    value = np.asarray(value, dtype=np.int64) & ((1 << width) - 1)
    return np.where(value >= (1 << (width - 1)), value - (1 << width), value)


# TWIDDLES

def twiddle_table():
    phi = np.arange(FRAME // 2)
    angle = -2.0 * np.pi * phi / FRAME
    real = round_half_away(TWIDDLE_ONE * np.cos(angle)).astype(np.int64)
    imag = round_half_away(TWIDDLE_ONE * np.sin(angle)).astype(np.int64)
    return real, imag


TWIDDLES = twiddle_table()


def bitrev5(value):
    value = np.asarray(value)
    out = np.zeros_like(value)
    for bit in range(5):
        out |= ((value >> bit) & 1) << (4 - bit)
    return out


# TRANSFORMS

def transform(real, imag, inverse=False, twiddles=None, stats=None, trace=None):
    """Serial commutator DIF arithmetic on frames in position order, last axis of length 32."""
    tw_real, tw_imag = TWIDDLES if twiddles is None else twiddles
    if inverse:
        tw_imag = -tw_imag
    x_real = np.array(real, dtype=np.int64, copy=True)
    x_imag = np.array(imag, dtype=np.int64, copy=True)
    scaled_stages = 3 if inverse else 2
    key = "inverse" if inverse else "forward"
    for stage in range(1, 6):
        half = 1 << (5 - stage)
        top = np.array([p for p in range(FRAME) if not p & half])
        bottom = top + half
        phi = (top % half) * (1 << (stage - 1))
        w_real = tw_real[phi]
        w_imag = tw_imag[phi]
        a_real, a_imag = x_real[..., top], x_imag[..., top]
        b_real, b_imag = x_real[..., bottom], x_imag[..., bottom]
        d_real, d_imag = cmul(a_real - b_real, a_imag - b_imag, w_real, w_imag)
        if stage <= scaled_stages:
            s_real, s_imag = rnd(a_real + b_real, 1), rnd(a_imag + b_imag, 1)
            d_real, d_imag = rnd(d_real, 14), rnd(d_imag, 14)
        else:
            s_real, s_imag = a_real + b_real, a_imag + b_imag
            d_real, d_imag = rnd(d_real, 13), rnd(d_imag, 13)
        x_real[..., top] = sat(s_real, DATA_BITS, stats, key)
        x_imag[..., top] = sat(s_imag, DATA_BITS, stats, key)
        x_real[..., bottom] = sat(d_real, DATA_BITS, stats, key)
        x_imag[..., bottom] = sat(d_imag, DATA_BITS, stats, key)
        if trace is not None:
            trace.append((x_real.copy(), x_imag.copy()))
    return x_real, x_imag


def forward(real, imag, twiddles=None, stats=None):
    """Frame f[n] in natural order to bins X[k] in bin order (the array is read back by bit reversal)."""
    x_real, x_imag = transform(real, imag, False, twiddles, stats)
    order = bitrev5(np.arange(FRAME))
    return x_real[..., order], x_imag[..., order]


def inverse(real, imag, twiddles=None, stats=None):
    """Bins Y[k] in bin order to samples y[n] in natural order."""
    x_real, x_imag = transform(real, imag, True, twiddles, stats)
    order = bitrev5(np.arange(FRAME))
    return x_real[..., order], x_imag[..., order]


# SERIAL STREAM ORDERS

def time_bits(t):
    return [(t >> bit) & 1 for bit in range(5)]


def forward_input_index(t):
    t0, t1, t2, t3, t4 = time_bits(t)
    return 16 * t0 + 8 * t3 + 4 * t2 + 2 * t1 + t4


def forward_output_bin(t):
    t0, t1, t2, t3, t4 = time_bits(t)
    return 16 * t0 + 8 * t4 + 4 * t1 + 2 * t2 + t3


def inverse_input_bin(t):
    return forward_output_bin(t)


def inverse_output_index(t):
    return forward_input_index(t)


def stage_orders(inverse_transform=False):
    """Array position held at each cycle of the block on entry to stages 1 to 5.

    Position bit 4 - i comes from time bit source[i]. Each elementary bit exchange swaps time bit t0 with
    another time bit, which moves every datum from cycle t to the cycle with those two bits swapped.
    """
    if inverse_transform:
        source = [0, 4, 1, 2, 3]
        exchanges = [4, 1, 2, 3]
    else:
        source = [0, 3, 2, 1, 4]
        exchanges = [3, 2, 1, 4]
    orders = []
    for stage in range(5):
        order = []
        for t in range(FRAME):
            bits = time_bits(t)
            order.append(sum(bits[source[i]] << (4 - i) for i in range(5)))
        orders.append(order)
        if stage < 4:
            other = exchanges[stage]
            source = [other if b == 0 else 0 if b == other else b for b in source]
    return orders


# EQUALIZER, OUTPUT ROUNDING, PREDISTORTER

def equalize(x_real, x_imag, c_real, c_imag, stats=None):
    p_real, p_imag = cmul(x_real, x_imag, c_real, c_imag)
    return sat(rnd(p_real, 12), DATA_BITS, stats, "equalizer"), sat(rnd(p_imag, 12), DATA_BITS, stats, "equalizer")


def output_round(y_real, y_imag, stats=None):
    return sat(rnd(y_real, 1), PORT_BITS, stats, "output"), sat(rnd(y_imag, 1), PORT_BITS, stats, "output")


def pd_index(x_real, x_imag):
    x_real = np.asarray(x_real, dtype=np.int64)
    x_imag = np.asarray(x_imag, dtype=np.int64)
    return np.minimum(x_real * x_real + x_imag * x_imag, INDEX_CAP) >> 15


def predistort(x_real, x_imag, gain_real, gain_imag, stats=None):
    """x_real[n], x_imag[n]: released samples since the restart. gain_*[m][n]: table m of sample n's set."""
    x_real = np.asarray(x_real, dtype=np.int64)
    x_imag = np.asarray(x_imag, dtype=np.int64)
    taps = len(gain_real)
    count = len(x_real)
    acc_real = np.zeros(count, dtype=np.int64)
    acc_imag = np.zeros(count, dtype=np.int64)
    for m in range(taps):
        d_real = np.concatenate([np.zeros(m, dtype=np.int64), x_real[:count - m]])
        d_imag = np.concatenate([np.zeros(m, dtype=np.int64), x_imag[:count - m]])
        index = pd_index(d_real, d_imag)
        g_real = np.asarray(gain_real[m], dtype=np.int64)[np.arange(count), index]
        g_imag = np.asarray(gain_imag[m], dtype=np.int64)[np.arange(count), index]
        p_real, p_imag = cmul(d_real, d_imag, g_real, g_imag)
        acc_real += p_real
        acc_imag += p_imag
    return sat(rnd(acc_real, 12), PORT_BITS, stats, "predistorter"), sat(rnd(acc_imag, 12), PORT_BITS, stats, "predistorter")


# BLOCK DATAPATH

def frame(previous_slots, slots):
    """previous_slots, slots: complex integer arrays of 24 slots (zero where no sample). Returns 14-bit parts."""
    f = np.concatenate([previous_slots[16:24], slots[0:24]])
    return 2 * f.real.astype(np.int64), 2 * f.imag.astype(np.int64)


def block_datapath(previous_slots, slots, coef_real, coef_imag, stats=None):
    f_real, f_imag = frame(previous_slots, slots)
    x_real, x_imag = forward(f_real, f_imag, stats=stats)
    y_real, y_imag = equalize(x_real, x_imag, coef_real, coef_imag, stats)
    t_real, t_imag = inverse(y_real, y_imag, stats=stats)
    z_real, z_imag = output_round(t_real, t_imag, stats)
    return z_real[OVERLAP:], z_imag[OVERLAP:]


# TRAINING

def sat_accumulate(terms, width=32):
    """Running sum of integer terms, saturated after every addition."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    total = 0
    for term in terms:
        total = min(max(total + int(term), low), high)
    return total


def lag_search(y_real, y_imag, f_real, f_imag):
    n = np.arange(SUM_FIRST, SUM_LAST + 1)
    metrics = []
    for lag in range(-LAG_RANGE, LAG_RANGE + 1):
        # y * conj(fb)
        re = y_real[n] * f_real[n + lag] + y_imag[n] * f_imag[n + lag]
        im = y_imag[n] * f_real[n + lag] - y_real[n] * f_imag[n + lag]
        r_real = sat_accumulate(re)
        r_imag = sat_accumulate(im)
        metrics.append((r_real >> 16) ** 2 + (r_imag >> 16) ** 2)
    best = int(np.argmax(metrics))
    return best - LAG_RANGE, metrics


def basis(z_real, z_imag):
    z_real = np.asarray(z_real, dtype=np.int64)
    z_imag = np.asarray(z_imag, dtype=np.int64)
    energy = np.minimum(rnd(z_real * z_real + z_imag * z_imag, 11), 4095)
    p1_real = sat(rnd(z_real * energy, 11), PORT_BITS)
    p1_imag = sat(rnd(z_imag * energy, 11), PORT_BITS)
    p2_real = sat(rnd(p1_real * energy, 11), PORT_BITS)
    p2_imag = sat(rnd(p1_imag * energy, 11), PORT_BITS)
    return [(z_real, z_imag), (p1_real, p1_imag), (p2_real, p2_imag)]


def train(y_real, y_imag, f_real, f_imag, mem_taps):
    """Returns the lag and the result words as (real, imag) pairs in result RAM order."""
    y_real = np.asarray(y_real, dtype=np.int64)
    y_imag = np.asarray(y_imag, dtype=np.int64)
    f_real = np.asarray(f_real, dtype=np.int64)
    f_imag = np.asarray(f_imag, dtype=np.int64)
    lag, _ = lag_search(y_real, y_imag, f_real, f_imag)
    z_index = np.arange(TRAIN_CAPTURE)
    z_real = np.zeros(TRAIN_CAPTURE, dtype=np.int64)
    z_imag = np.zeros(TRAIN_CAPTURE, dtype=np.int64)
    inside = (z_index + lag >= 0) & (z_index + lag < TRAIN_CAPTURE)
    z_real[inside] = f_real[z_index[inside] + lag]
    z_imag[inside] = f_imag[z_index[inside] + lag]
    orders = basis(z_real, z_imag)
    n = np.arange(SUM_FIRST + mem_taps - 1, SUM_LAST + 1)
    columns = []
    for k in range(ORDERS):
        for m in range(mem_taps):
            columns.append((orders[k][0][n - m], orders[k][1][n - m]))
    words = []
    count = len(columns)
    for i in range(count):
        for j in range(i, count):
            a_real, a_imag = columns[i]
            b_real, b_imag = columns[j]
            words.append((sat_accumulate(a_real * b_real + a_imag * b_imag),
                          sat_accumulate(a_real * b_imag - a_imag * b_real)))
    for i in range(count):
        a_real, a_imag = columns[i]
        words.append((sat_accumulate(a_real * y_real[n] + a_imag * y_imag[n]),
                      sat_accumulate(a_real * y_imag[n] - a_imag * y_real[n])))
    return lag, words
