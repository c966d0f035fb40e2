"""RLS lane: its rows of P and w, u pass, partial sums, gain and update."""

from .fixed import rnd, sat, fits

TAPS = 32
P_BITS = 20
P_FRACTION = 14

# A P word outside +-3 2^17 (+-24) sets the lane's range flag, which
# restarts P a symbol later.
P_LARGE = 3 << 17


def row_range(lane, lanes):
    """Rows of lane `lane` when the 32 rows are split evenly over `lanes`."""
    return lane * TAPS // lanes, (lane + 1) * TAPS // lanes


def initial_p(rows, p_init):
    """P = 2^P_INIT I for the given global rows, as (re, im) lists."""
    one = 1 << (p_init + P_FRACTION)
    re = [[one if i == j else 0 for j in range(TAPS)] for i in rows]
    im = [[0] * TAPS for _ in rows]
    return re, im


def u_row(p_re, p_im, x_re, x_im):
    """u_i = sat16(rnd(sum of P_ij x_j, 13)) with the exact 38-bit sum."""
    acc_re = 0
    acc_im = 0
    for j in range(TAPS):
        acc_re += p_re[j] * x_re[j] - p_im[j] * x_im[j]
        acc_im += p_re[j] * x_im[j] + p_im[j] * x_re[j]
    assert fits(acc_re, 38) and fits(acc_im, 38)
    return (sat(rnd(acc_re, 13), 16), sat(rnd(acc_im, 13), 16))


def partials(rows, w, x, u):
    """Partial filter output sum conj(w_i) x_i and partial x^H u over own rows."""
    y_re = 0
    y_im = 0
    xhu = 0
    for i in rows:
        w_re, w_im = w[i]
        x_re, x_im = x[i]
        y_re += w_re * x_re + w_im * x_im
        y_im += w_re * x_im - w_im * x_re
        xhu += x_re * u[i][0] + x_im * u[i][1]
    assert fits(y_re, 33) and fits(y_im, 33) and fits(xhu, 34)
    return (y_re, y_im), xhu


def update_row(p_re, p_im, u_i, u, r, inv_lambda):
    """P_ij = sat20(rnd((P_ij - rnd(r sat21(rnd(u_i conj(u_j), 10)), 15)) / lambda, 15))."""
    new_re = [0] * TAPS
    new_im = [0] * TAPS
    ui_re, ui_im = u_i
    for j in range(TAPS):
        uj_re, uj_im = u[j]
        t_re = sat(rnd(ui_re * uj_re + ui_im * uj_im, 10), 21)
        t_im = sat(rnd(ui_im * uj_re - ui_re * uj_im, 10), 21)
        v_re = p_re[j] - rnd(r * t_re, 15)
        v_im = p_im[j] - rnd(r * t_im, 15)
        new_re[j] = sat(rnd(v_re * inv_lambda, 15), P_BITS)
        new_im[j] = sat(rnd(v_im * inv_lambda, 15), P_BITS)
    return new_re, new_im


def large(row_re, row_im):
    """True when a word of the row lies outside -P_LARGE .. P_LARGE - 1."""
    return any(not -P_LARGE <= value < P_LARGE for value in row_re + row_im)


def gain(r, u_i):
    """g_i = sat18(rnd(r u_i, 13))."""
    return (sat(rnd(r * u_i[0], 13), 18), sat(rnd(r * u_i[1], 13), 18))


def weight_update(w_i, g_i, e):
    """w_i = sat16(w_i + rnd(g_i conj(e), 12))."""
    re = g_i[0] * e[0] + g_i[1] * e[1]
    im = g_i[1] * e[0] - g_i[0] * e[1]
    return (sat(w_i[0] + rnd(re, 12), 16), sat(w_i[1] + rnd(im, 12), 16))


class Lane:
    """One lane's state: rows first..last-1 of P, and their taps."""

    def __init__(self, lane, lanes):
        self.first, self.last = row_range(lane, lanes)
        self.rows = range(self.first, self.last)
        self.p_re = []
        self.p_im = []

    def initialize(self, p_init):
        self.p_re, self.p_im = initial_p(self.rows, p_init)

    def u_pass(self, x_re, x_im):
        return [
            u_row(self.p_re[r], self.p_im[r], x_re, x_im)
            for r in range(len(self.rows))
        ]

    def update_pass(self, u, r, inv_lambda):
        """Write the new rows and return the range flag of the pass."""
        flag = False
        for local, i in enumerate(self.rows):
            self.p_re[local], self.p_im[local] = update_row(
                self.p_re[local], self.p_im[local], u[i], u, r, inv_lambda
            )
            flag = flag or large(self.p_re[local], self.p_im[local])
        return flag
