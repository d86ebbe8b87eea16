"""Bit-exact reference model of kiska_irc."""

PORTS = 8
ONE = 4096
ENTRIES = [(row, column) for row in range(PORTS) for column in range(row, PORTS)]
GROUPS = 46
LAST_GROUP = 45


def group_size(group):
    return 18 if group == LAST_GROUP else 36


# Integer arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return min(max(value, -32768), 32767)


# A tally, when given, counts the values that sat16 clips in each phase and
# the pivots at or below 256 under "reciprocal".
def write(value, shift, tally=None, phase=None):
    rounded = rnd(value, shift)
    result = sat16(rounded)
    if tally is not None and result != rounded:
        tally[phase] += 1
    return result


def write_complex(value, shift, tally=None, phase=None):
    return (write(value[0], shift, tally, phase), write(value[1], shift, tally, phase))


def write_real(value, shift, tally=None, phase=None):
    return (write(value[0], shift, tally, phase), 0)


# Complex values are (I, Q) pairs of Python ints

def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def negate(a):
    return (-a[0], -a[1])


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def multiply_conjugate(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def empty_matrix():
    return [[None] * PORTS for _ in range(PORTS)]


def copy_matrix(matrix):
    return [list(row) for row in matrix]


# Covariance

def outer_product(vectors):
    sums = empty_matrix()
    for row, column in ENTRIES:
        total = (0, 0)
        for vector in vectors:
            total = add(total, multiply_conjugate(vector[row], vector[column]))
        sums[row][column] = total
    return sums


def merge(first, second):
    merged = empty_matrix()
    for row, column in ENTRIES:
        value = add(first[row][column], second[row][column])
        assert all(-(1 << 31) <= part < (1 << 31) for part in value)
        merged[row][column] = value
    return merged


def shrink(covariance, shift):
    trace = sum(covariance[i][i][0] for i in range(PORTS))
    mean = trace >> 3
    shrunk = empty_matrix()
    for row, column in ENTRIES:
        real, imaginary = covariance[row][column]
        shrunk[row][column] = (real - (real >> shift), imaginary - (imaginary >> shift))
    for i in range(PORTS):
        shrunk[i][i] = (shrunk[i][i][0] + (mean >> shift), shrunk[i][i][1])
    return shrunk


def normalize(shrunk, tally=None):
    largest = max(shrunk[i][i][0] for i in range(PORTS))
    exponent = 0
    while largest >> exponent >= 1 << 14:
        exponent += 1
    normalized = empty_matrix()
    for row, column in ENTRIES:
        normalized[row][column] = write_complex(shrunk[row][column], exponent, tally, "normalize")
    return normalized, exponent


# Solve

def reciprocal(pivot):
    if pivot <= 256:
        return 32767
    return (1 << 23) // pivot


def factor(normalized, tally=None):
    entries = copy_matrix(normalized)
    reciprocals = [0] * PORTS
    for k in range(PORTS):
        # Every read in a step sees the values from the end of the step before
        previous = copy_matrix(entries)
        reciprocals[k] = reciprocal(previous[k][k][0])
        scaled = {}
        for i in range(k + 1, PORTS):
            scaled[i] = write_complex(scale(previous[k][i], reciprocals[k]), 11, tally, "factor")
        for i in range(k + 1, PORTS):
            product = multiply_conjugate(scaled[i], previous[k][i])
            value = add(scale(previous[i][i], ONE), negate(product))
            entries[i][i] = write_real(value, 12, tally, "factor")
            for j in range(k + 1, i):
                product = multiply_conjugate(scaled[i], previous[k][j])
                value = add(scale(previous[j][i], ONE), negate(product))
                entries[j][i] = write_complex(value, 12, tally, "factor")
        for i in range(k + 1, PORTS):
            entries[k][i] = scaled[i]
    return entries, reciprocals


def invert_u(factored, tally=None):
    inverse = copy_matrix(factored)
    for j in range(PORTS - 1, 0, -1):
        for i in range(j - 1, -1, -1):
            total = scale(factored[i][j], ONE)
            for k in range(i + 1, j):
                total = add(total, multiply(factored[i][k], inverse[k][j]))
            inverse[i][j] = write_complex(negate(total), 12, tally, "inverse")
    return inverse


def output(inverse, reciprocals, tally=None):
    weights = empty_matrix()
    for i in range(PORTS):
        for a in range(i + 1):
            element = (ONE, 0) if a == i else inverse[a][i]
            total = scale(element, reciprocals[i])
            for k in range(i + 1, PORTS):
                scaled = write_complex(scale(inverse[a][k], reciprocals[k]), 12, tally, "output")
                total = add(total, multiply_conjugate(scaled, inverse[i][k]))
            if a == i:
                weights[a][i] = write_real(total, 12, tally, "output")
            else:
                weights[a][i] = write_complex(total, 12, tally, "output")
    return weights


def solve(covariance, shift, tally=None):
    normalized, exponent = normalize(shrink(covariance, shift), tally)
    factored, reciprocals = factor(normalized, tally)
    if tally is not None:
        tally["reciprocal"] += sum(1 for k in range(PORTS) if factored[k][k][0] <= 256)
    inverse = invert_u(factored, tally)
    return output(inverse, reciprocals, tally), exponent


# Egress beats

def beats(group, weights, exponent):
    user = (exponent << 6) | group
    result = []
    for beat in range(9):
        data = 0
        for m in range(4):
            real, imaginary = weights[ENTRIES[4 * beat + m][0]][ENTRIES[4 * beat + m][1]]
            word = (real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)
            data |= word << (32 * m)
        result.append((data, user, int(beat == 8)))
    return result


# Residual stream

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_vector(data):
    vector = []
    for port in range(PORTS):
        word = data >> (24 * port)
        vector.append((signed(word, 12), signed(word >> 12, 12)))
    return vector


def pack_vector(vector):
    data = 0
    for port, (real, imaginary) in enumerate(vector):
        data |= ((real & 0xFFF) | ((imaginary & 0xFFF) << 12)) << (24 * port)
    return data


def receive(stream):
    """Return the groups that become merged, as (group, R), and the drops.

    Each drop is (symbol, group, reason). A merged group is never overwritten
    before its solve loads, so the merged sums do not depend on timing. A
    partial group at the end of the stream is dropped as the ingress will
    after 2,048 quiet cycles. The symbol-0 lifetime is not modelled.
    """
    states = ["empty"] * GROUPS
    stored = [None] * GROUPS
    merged = []
    dropped = []

    def finish(tags, vectors, count, malformed):
        symbol, group = tags >> 6, tags & 63
        if group > LAST_GROUP:
            dropped.append((symbol, group, "group"))
            return
        if malformed is None and count != group_size(group):
            malformed = "count"
        if malformed is not None:
            dropped.append((symbol, group, malformed))
            if symbol == 0 and states[group] == "stored":
                states[group] = "empty"
            return
        sums = outer_product(vectors)
        if symbol == 0:
            # A symbol 0 for a merged group waits for that solve to load
            states[group] = "stored"
            stored[group] = sums
        elif states[group] == "stored":
            states[group] = "merged"
            merged.append((group, merge(stored[group], sums)))
        else:
            dropped.append((symbol, group, "state"))

    tags = None
    vectors = []
    count = 0
    for data, user, last in stream:
        if tags is not None and user != tags:
            finish(tags, vectors, count, "tags")
            tags = None
        if tags is None:
            tags, vectors, count = user, [], 0
        count += 1
        if count <= 64:
            vectors.append(unpack_vector(data))
        if last:
            finish(tags, vectors, count, None)
            tags = None
    if tags is not None:
        finish(tags, vectors, count, "unfinished")
    return merged, dropped


def egress(stream, shift, tally=None):
    # Merge order is the solve order for a slot sent in group order
    result = []
    merged, _ = receive(stream)
    for group, covariance in merged:
        weights, exponent = solve(covariance, shift, tally)
        result.extend(beats(group, weights, exponent))
    return result
