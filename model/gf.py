"""Galois field arithmetic for the reference model."""


class Field:
    def __init__(self, bits, poly):
        self.size = 1 << bits
        self.exp = [0] * (2 * self.size)
        self.log = [0] * self.size
        value = 1
        for power in range(self.size - 1):
            self.exp[power] = value
            self.log[value] = power
            value <<= 1
            if value & self.size:
                value ^= poly
        for power in range(self.size - 1, 2 * self.size):
            self.exp[power] = self.exp[power - (self.size - 1)]
        self.order = self.size - 1

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def inv(self, a):
        if a == 0:
            raise ZeroDivisionError("inverse of zero")
        return self.exp[self.order - self.log[a]]

    def div(self, a, b):
        return self.mul(a, self.inv(b))

    def pow_alpha(self, n):
        return self.exp[n % self.order]


GF256 = Field(8, 0x11D)
GF16 = Field(4, 0x13)
