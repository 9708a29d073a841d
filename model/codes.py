"""Code generators of the channel: C/A, L2 CM and CL, L5 I5 and Q5.

Registers, steps and outputs follow doc/processing.rst, section "Code
generators". A generator is the tuple (code_state, gen_count, nh_index) of one
channel together with its code_type and code_init.
"""

CA, L2CM, L2CL, L5I, L5Q = 0, 1, 2, 3, 4

PERIOD = (1023, 20460, 1534500, 10230, 10230, 1023, 1023, 1023)
WORDS_PER_PERIOD = (10230, 204600, 15345000, 10230, 10230, 10230, 10230, 10230)
STEP_RATE = (1.023e6, 1.023e6, 1.023e6, 10.23e6, 10.23e6, 1.023e6, 1.023e6, 1.023e6)

G1_TAPS = 0x204
G2_TAPS = 0x3A6
XA_TAPS = 0x1B00
XB_TAPS = 0x18ED
L2C_FEEDBACK = 0o445112474
XA_SHORT = 8190

NH10 = "0000110101"
NH20 = "00000100110101001110"

# IS-GPS-200, Table 3-Ia: C/A "first 10 chips" in octal, PRN 1 to 8
CA_FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744,
                  5: 0o1133, 6: 0o1455, 7: 0o1131, 8: 0o1454}

# IS-GPS-200, Table 3-Ia: G2 delay in chips, PRN 1 to 8
CA_G2_DELAY = {1: 5, 2: 6, 3: 7, 4: 8, 5: 17, 6: 18, 7: 139, 8: 140}

# IS-GPS-200, Table 3-IIa: initial and end register states in octal, PRN 1 to 5
L2CM_INIT = {1: 0o742417664, 2: 0o756014035, 3: 0o002747144, 4: 0o066265724, 5: 0o601403471}
L2CL_INIT = {1: 0o624145772, 2: 0o506610362, 3: 0o220360016, 4: 0o710406104, 5: 0o001143345}
L2CM_END = {1: 0o552566002, 2: 0o034445034, 3: 0o723443711, 4: 0o511222013, 5: 0o463055213}
L2CL_END = {1: 0o267724236, 2: 0o167516066, 3: 0o771756405, 4: 0o047202624, 5: 0o052770433}

# IS-GPS-705, Tables 3-Ia and 3-Ib: XB code advance in chips and initial XB
# state (stages 1 to 13 from left to right), PRN 1 to 4
L5I_XB_ADVANCE = {1: 266, 2: 365, 3: 804, 4: 1138}
L5Q_XB_ADVANCE = {1: 1701, 2: 323, 3: 5292, 4: 2020}
L5I_XB_INIT = {1: "0101011100100", 2: "1100000110101", 3: "0100000001000", 4: "1011000100110"}
L5Q_XB_INIT = {1: "1001011001100"}


def parity(value):
    return value.bit_count() & 1


def nh_length(code_type):
    return 10 if code_type == L5I else 20


def nh_bit(code_type, nh_index):
    # unused table entries read 0
    pattern = NH10 if code_type == L5I else NH20
    return int(pattern[nh_index]) if nh_index < len(pattern) else 0


def own_slot(code_type, step):
    return (step & 1) == (1 if code_type == L2CL else 0)


def stage_string_to_int(stages):
    return sum(int(bit) << i for i, bit in enumerate(stages))


def step_fibonacci(register, taps, width):
    mask = (1 << width) - 1
    return ((register << 1) & mask) | parity(register & taps)


def step_galois(register):
    return (register >> 1) ^ (L2C_FEEDBACK if register & 1 else 0)


def output(code_type, code_state, gen_count, nh_index):
    if code_type == CA:
        return ((code_state >> 9) ^ (code_state >> 19)) & 1
    if code_type in (L2CM, L2CL):
        return code_state & 1 if own_slot(code_type, gen_count) else 0
    if code_type in (L5I, L5Q):
        return ((code_state >> 12) ^ (code_state >> 25) ^ nh_bit(code_type, nh_index)) & 1
    return 0


def restart_state(code_type, code_state, code_init):
    if code_type == CA:
        return (code_state & ~0xFFFFF) | ((code_init & 0x3FF) << 10) | 0x3FF
    if code_type in (L2CM, L2CL):
        return code_init & 0x7FFFFFF
    if code_type in (L5I, L5Q):
        return (code_state & ~0x3FFFFFF) | ((code_init & 0x1FFF) << 13) | 0x1FFF
    return code_state


def step(code_type, code_init, code_state, gen_count, nh_index):
    """One generator step. Returns (code_state, gen_count, nh_index)."""
    following = gen_count + 1
    if following == PERIOD[code_type]:
        following = 0
        code_state = restart_state(code_type, code_state, code_init)
        if code_type in (L5I, L5Q):
            nh_index = 0 if nh_index + 1 >= nh_length(code_type) else nh_index + 1
        return code_state, following, nh_index

    if code_type == CA:
        g1 = step_fibonacci(code_state & 0x3FF, G1_TAPS, 10)
        g2 = step_fibonacci((code_state >> 10) & 0x3FF, G2_TAPS, 10)
        code_state = (code_state & ~0xFFFFF) | (g2 << 10) | g1
    elif code_type in (L2CM, L2CL):
        if own_slot(code_type, gen_count):
            code_state = step_galois(code_state & 0x7FFFFFF)
    elif code_type in (L5I, L5Q):
        xa = 0x1FFF if following == XA_SHORT else step_fibonacci(code_state & 0x1FFF, XA_TAPS, 13)
        xb = step_fibonacci((code_state >> 13) & 0x1FFF, XB_TAPS, 13)
        code_state = (code_state & ~0x3FFFFFF) | (xb << 13) | xa
    return code_state, following, nh_index


def run(code_type, code_init, code_state, gen_count, nh_index, steps):
    """Step a generator; returns the output bits before each step and the states after each step."""
    bits = []
    states = []
    for _ in range(steps):
        bits.append(output(code_type, code_state, gen_count, nh_index))
        code_state, gen_count, nh_index = step(code_type, code_init, code_state, gen_count, nh_index)
        states.append((code_state, gen_count, nh_index))
    return bits, states


# jump ahead of the L2C register, as GF(2) matrices stored by columns

def _apply(columns, vector):
    result = 0
    bit = 0
    while vector:
        if vector & 1:
            result ^= columns[bit]
        vector >>= 1
        bit += 1
    return result


def _compose(outer, inner):
    return [_apply(outer, column) for column in inner]


_GALOIS_POWERS = []


def galois_jump(register, steps):
    if not _GALOIS_POWERS:
        columns = [step_galois(1 << i) for i in range(27)]
        for _ in range(22):
            _GALOIS_POWERS.append(columns)
            columns = _compose(columns, columns)
    power = 0
    while steps:
        if steps & 1:
            register = _apply(_GALOIS_POWERS[power], register)
        steps >>= 1
        power += 1
    return register


def ca_init_from_first_chips(first_chips):
    return ~first_chips & 0x3FF


def ca_init_from_delay(delay):
    g2 = 0x3FF
    for _ in range(1023 - delay):
        g2 = step_fibonacci(g2, G2_TAPS, 10)
    return g2


def l5_init_from_advance(advance):
    xb = 0x1FFF
    for _ in range(advance):
        xb = step_fibonacci(xb, XB_TAPS, 13)
    return xb


def code_init(code_type, prn):
    """code_init of a PRN from the values typed in above."""
    if code_type == CA:
        return ca_init_from_first_chips(CA_FIRST_CHIPS[prn])
    if code_type == L2CM:
        return L2CM_INIT[prn]
    if code_type == L2CL:
        return L2CL_INIT[prn]
    if code_type == L5I:
        return stage_string_to_int(L5I_XB_INIT[prn]) if prn in L5I_XB_INIT else l5_init_from_advance(L5I_XB_ADVANCE[prn])
    if code_type == L5Q:
        return stage_string_to_int(L5Q_XB_INIT[prn]) if prn in L5Q_XB_INIT else l5_init_from_advance(L5Q_XB_ADVANCE[prn])
    return 0


_STATE_TABLES = {}


def _state_in_period(code_type, code_init_value, step_index):
    """code_state at step index 0 <= step_index < PERIOD, unused bits 0."""
    if code_type in (L2CM, L2CL):
        shifts = (step_index + 1) // 2 if code_type == L2CM else step_index // 2
        return galois_jump(code_init_value & 0x7FFFFFF, shifts)
    if code_type not in (CA, L5I, L5Q):
        return 0
    key = (code_type, code_init_value)
    table = _STATE_TABLES.get(key)
    if table is None:
        state = restart_state(code_type, 0, code_init_value)
        table = [state]
        for index in range(PERIOD[code_type] - 1):
            state, _, _ = step(code_type, code_init_value, state, index, 0)
            table.append(state)
        _STATE_TABLES[key] = table
    return table[step_index]


def generator_at(code_type, code_init_value, position, nh_base=0):
    """Generator (code_state, gen_count, nh_index) at an absolute step position.

    Position 0 is step 0 of a code period whose secondary code index is nh_base.
    """
    period = PERIOD[code_type]
    count, index = divmod(position, period)
    nh_index = (nh_base + count) % nh_length(code_type) if code_type in (L5I, L5Q) else 0
    return _state_in_period(code_type, code_init_value, index), index, nh_index


def chips(code_type, code_init_value, position, count, nh_base=0):
    """Output bits of the steps position .. position + count - 1."""
    state, gen_count, nh_index = generator_at(code_type, code_init_value, position, nh_base)
    bits, _ = run(code_type, code_init_value, state, gen_count, nh_index, count)
    return bits


def channel_code_state(code_type, code_init_value, position, nh_base=0):
    """code_state, gen_count, nh_index and window for lane 0's prompt at a step position."""
    window_bits = chips(code_type, code_init_value, position - 2, 6, nh_base)
    window = sum(bit << i for i, bit in enumerate(window_bits))
    state, gen_count, nh_index = generator_at(code_type, code_init_value, position + 4, nh_base)
    return state, gen_count, nh_index, window
