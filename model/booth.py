"""Fixed-width radix-4 Booth multiplier."""

KEPT_BELOW = 2


def _bit(value, position):
    return (value >> position) & 1


def booth_mult(a, b, width):
    """Return the width-bit product that the RTL gives for signed a and b.

    The result approximates a * b / 2**(width - 1) rounded half up. Inputs
    may be Python integers or NumPy integer arrays of equal shape.
    """
    rows = width // 2
    cut = width - 1 - KEPT_BELOW
    span = width + KEPT_BELOW
    mask = (1 << span) - 1

    # Sum the kept columns of every row
    total = 0
    nonzero_count = 0
    for row in range(rows):
        high = _bit(b, 2 * row + 1)
        middle = _bit(b, 2 * row)
        low = _bit(b, 2 * row - 1) if row > 0 else 0 * middle
        one = middle ^ low
        two = (high & (1 - middle) & (1 - low)) | ((1 - high) & middle & low)
        negative = high & (1 - (middle & low))
        if 2 * row < cut:
            nonzero_count = nonzero_count + (one | two)

        for position in range(width):
            column = 2 * row + position
            if column < cut:
                continue
            previous = _bit(a, position - 1) if position > 0 else 0 * one
            bit = ((one & _bit(a, position)) | (two & previous)) ^ negative
            total = total + (bit << (column - cut))

        sign = ((one | two) & _bit(a, width - 1)) ^ negative
        total = total + ((1 - sign) << (2 * row + width - cut))
        if 2 * row >= cut:
            total = total + (negative << (2 * row - cut))

    # Add the sign-generate constant, half an output LSB and the compensation bias
    sign_constant = -(((1 << width) - 1) // 3) << (width - cut)
    half = 1 << (KEPT_BELOW - 1)
    total = (total + sign_constant + half + (nonzero_count >> 1)) & mask

    # Take the top width columns as a signed value
    product = total >> KEPT_BELOW
    return product - ((product >> (width - 1)) << width)
