"""Double-precision QR-RLS reference"""

import math

import numpy as np


class FloatQrRls:
    """Complex Givens QR-RLS of order 3 in the array scale (x/4), with [R z] as a 3 x 4 array."""

    def __init__(self, lam):
        self.lam = lam
        self.factor = np.zeros((3, 4), complex)
        self.energy = 0.0

    def update(self, snapshot, desired):
        self.factor *= math.sqrt(self.lam)
        row = np.array(list(snapshot) + [desired], complex)
        gamma = 1.0
        for k in range(3):
            a = self.factor[k, k].real
            b = row[k]
            rho = math.hypot(a, abs(b))
            if rho == 0.0:
                continue
            c = a / rho
            s = b / rho
            old_factor = self.factor[k, k:].copy()
            old_row = row[k:].copy()
            self.factor[k, k:] = c * old_factor + np.conj(s) * old_row
            row[k:] = -s * old_factor + c * old_row
            gamma *= c
        eps = row[3]
        self.energy = self.lam * self.energy + abs(eps) ** 2
        return eps * gamma, eps, gamma

    def weights(self):
        return np.linalg.solve(self.factor[:, :3], self.factor[:, 3])
