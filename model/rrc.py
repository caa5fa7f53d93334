# ----------------------------------------------------------------------
# rrc.py    Bit-exact model of the matched filter
# ----------------------------------------------------------------------

COEF_SHIFT = 15


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def saturate16(value):
    return max(-32768, min(32767, value))


def filter_output(coefficients, history):
    total = 0
    for coefficient, sample in zip(coefficients, history):
        total += coefficient * sample
    return saturate16((total + (1 << (COEF_SHIFT - 1))) >> COEF_SHIFT)


def rrc(cfg, stream):
    coefficients = [signed16(word) for word in cfg['COEF']]
    history_i = [0] * len(coefficients)
    history_q = [0] * len(coefficients)
    output = []

    for beat in stream:
        if beat.get('eos'):
            output.append({'eos': True, 'cycle': beat['cycle']})
            continue

        # Newest sample first, so history[k] is x[n-k]
        history_i = [beat['i']] + history_i[:-1]
        history_q = [beat['q']] + history_q[:-1]

        output.append({
            'i': filter_output(coefficients, history_i),
            'q': filter_output(coefficients, history_q),
            'rok': beat['rok'],
            'fill': beat.get('fill', 0),
            'cycle': beat['cycle'],
        })

    return output
