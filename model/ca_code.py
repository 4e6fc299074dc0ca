# G2 phase-selector taps (stage numbers) for PRN 1 to 32, IS-GPS-200, Table 3-Ia
PHASE_SELECTORS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)

ALL_ONES = 0x3FF


def taps(prn):
    first, second = PHASE_SELECTORS[prn - 1]
    return first - 1, second - 1


def output(g1, g2, prn):
    a, b = taps(prn)
    return ((g1 >> 9) ^ (g2 >> a) ^ (g2 >> b)) & 1


def advance(g1, g2):
    g1_in = ((g1 >> 2) ^ (g1 >> 9)) & 1
    g2_in = ((g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)) & 1
    return ((g1 << 1) | g1_in) & ALL_ONES, ((g2 << 1) | g2_in) & ALL_ONES


def ca_chips(prn, count, g1=ALL_ONES, g2=ALL_ONES):
    chips = []
    for _ in range(count):
        chips.append(output(g1, g2, prn))
        g1, g2 = advance(g1, g2)
    return chips
