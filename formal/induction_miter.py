# One-step induction miters

import re
import sys


def read_varint(data, position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        shift += 7
        if not byte & 0x80:
            return value, position


def write_varint(value):
    out = bytearray()
    while value & ~0x7F:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: induction_miter.py TWO_FRAME_AIG PREFIX ASSERTIONS [ORDER]")
    source, prefix, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    order = list(range(count))
    if len(sys.argv) == 5:
        order = [int(j) for j in sys.argv[4].split(",")]
    if sorted(order) != list(range(count)):
        sys.exit(f"induction_miter: the order must name each of the {count} assertions once")

    # Read the header and outputs of the binary AIG
    data = open(source, "rb").read()
    end = data.index(b"\n")
    top, inputs, latches, outputs, gates = map(int, data[:end].split()[1:6])
    if latches:
        sys.exit(f"induction_miter: {source} still has {latches} latches, run comb first")
    position = end + 1
    literals = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        literals.append(int(data[position:end]))
        position = end + 1

    # Decode the AND gates
    ands = []
    for index in range(gates):
        left = 2 * (inputs + index + 1)
        first, position = read_varint(data, position)
        second, position = read_varint(data, position)
        right = left - first
        ands.append((left, right, right - second))

    # Find each assertion's output in the first and second frame
    names = {}
    for line in data[position:].split(b"\n"):
        match = re.match(rb"^o([0-9]+) (\S+)$", line)
        if match:
            names[match.group(2).decode()] = int(match.group(1))
    first_frame = [literals[names["po%02d_00" % j]] for j in range(count)]
    second_frame = [literals[names["po%02d_01" % j]] for j in range(count)]
    print(f"induction_miter: {inputs} inputs, {gates} gates, {count} assertions")

    # Write one miter for each assertion
    # The miter is true when every assertion holds in the first frame, the
    # assertions before this one in the order hold in the second, and this
    # one fails there. Once every miter is unsatisfiable, each assertion
    # follows in one step from all of them.
    for position, j in enumerate(order):
        extra = []
        node = top
        held = 1
        earlier = [second_frame[k] for k in order[:position]]
        for literal in first_frame + earlier:
            node += 1
            extra.append((2 * node, held, literal ^ 1))
            held = 2 * node
        node += 1
        extra.append((2 * node, held, second_frame[j]))

        with open(f"{prefix}{j}.aig", "wb") as miter:
            miter.write(b"aig %d %d 0 1 %d\n" % (node, inputs, gates + len(extra)))
            miter.write(b"%d\n" % (2 * node))
            for left, right, other in ands + extra:
                if right < other:
                    right, other = other, right
                miter.write(write_varint(left - right) + write_varint(right - other))
        print(f"induction_miter: wrote {prefix}{j}.aig, assertion {j} after {position} others")


if __name__ == "__main__":
    main()
