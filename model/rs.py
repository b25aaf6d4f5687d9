from gf import GF16, GF256


class ReedSolomon:
    # Codeword c(x) = sum c[k] x^(n-1-k), generator prod_{i=0..nroots-1} (x + alpha^i)
    def __init__(self, field, n, nroots):
        self.field = field
        self.n = n
        self.nroots = nroots
        generator = [1]
        for i in range(nroots):
            generator = self.poly_mul(generator, [1, field.pow_alpha(i)])
        self.generator = generator  # highest power first

    def poly_mul(self, a, b):
        out = [0] * (len(a) + len(b) - 1)
        for i, x in enumerate(a):
            for j, y in enumerate(b):
                out[i + j] ^= self.field.mul(x, y)
        return out

    def encode(self, message):
        # systematic: remainder of m(x) x^nroots by g(x)
        remainder = list(message) + [0] * self.nroots
        for i in range(len(message)):
            coefficient = remainder[i]
            if coefficient:
                for j in range(1, len(self.generator)):
                    remainder[i + j] ^= self.field.mul(self.generator[j], coefficient)
        return list(message) + remainder[len(message):]

    def syndromes(self, word):
        field = self.field
        out = []
        for i in range(self.nroots):
            root = field.pow_alpha(i)
            value = 0
            for symbol in word:
                value = field.mul(value, root) ^ symbol
            out.append(value)
        return out

    def locator(self, position):
        return self.field.pow_alpha(self.n - 1 - position)

    def evaluate(self, poly, x):
        # poly lowest power first
        value = 0
        for coefficient in reversed(poly):
            value = self.field.mul(value, x) ^ coefficient
        return value

    def decode(self, word, erasures=()):
        """Returns (corrected word, number of corrected symbols) or (None, 0) on failure."""
        field = self.field
        syndrome = self.syndromes(word)
        if not any(syndrome):
            return list(word), 0

        # erasure locator and erasure-aided Berlekamp-Massey
        gamma = [1]
        for position in erasures:
            gamma = self.poly_mul_low(gamma, [1, self.locator(position)])
        erased = len(erasures)
        if erased > self.nroots:
            return None, 0
        lam = list(gamma)
        previous = list(gamma)
        length = erased
        for r in range(erased, self.nroots):
            delta = 0
            for j in range(len(lam)):
                if r - j >= 0:
                    delta ^= field.mul(lam[j], syndrome[r - j])
            shifted = [0] + previous
            if delta == 0:
                previous = shifted
                continue
            update = [0] * max(len(lam), len(shifted))
            for j, c in enumerate(lam):
                update[j] ^= c
            for j, c in enumerate(shifted):
                update[j] ^= field.mul(delta, c)
            if 2 * length <= r + erased:
                length = r + 1 + erased - length
                inverse = field.inv(delta)
                previous = [field.mul(c, inverse) for c in lam]
            else:
                previous = shifted
            lam = update
        while len(lam) > 1 and lam[-1] == 0:
            lam.pop()
        degree = len(lam) - 1
        if degree != length or 2 * (length - erased) + erased > self.nroots:
            return None, 0

        # root search over the valid positions
        roots = [p for p in range(self.n) if self.evaluate(lam, field.inv(self.locator(p))) == 0]
        if len(roots) != degree:
            return None, 0

        # Forney, first root alpha^0
        omega = self.poly_mul_low(syndrome, lam)[:self.nroots]
        derivative = [lam[j] if j % 2 == 1 else 0 for j in range(1, len(lam))]
        corrected = list(word)
        count = 0
        for p in roots:
            x = self.locator(p)
            x_inverse = field.inv(x)
            denominator = self.evaluate(derivative, x_inverse)
            if denominator == 0:
                return None, 0
            value = field.mul(x, field.div(self.evaluate(omega, x_inverse), denominator))
            if value:
                corrected[p] ^= value
                count += 1
        if any(self.syndromes(corrected)):
            return None, 0
        return corrected, count

    def poly_mul_low(self, a, b):
        # lowest power first
        out = [0] * (len(a) + len(b) - 1)
        for i, x in enumerate(a):
            for j, y in enumerate(b):
                out[i + j] ^= self.field.mul(x, y)
        return out


PI_CODE = ReedSolomon(GF256, 182, 10)
PO_CODE = ReedSolomon(GF256, 208, 16)
IED_CODE = ReedSolomon(GF256, 6, 2)
ADIP_CODE = ReedSolomon(GF16, 13, 5)
