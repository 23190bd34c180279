#!/usr/bin/env python3
"""Pairs each register copy with its original for a register-by-register
proof of the copy step.

Usage: pair_clones.py CLONES.rpt BEFORE.v AFTER.v GOLDEN.v CANDIDATE.v
"""
import re
import sys

OUTPUT_PINS = {"Q", "QN"}

statement = re.compile(r"(?m)^ *(\w+) +(\\\S+|\w+) *\((.*?)\);", re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")


def fail(text):
    sys.exit(f"pair_clones: {text}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def net_pattern(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net.rstrip()) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        for match in statement.finditer(self.text):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            self.cells[name.lstrip("\\")] = (master, match.span(), connection.findall(pins))

    def cell(self, name):
        if name not in self.cells:
            fail(f"no instance {name} in {self.path}")
        return self.cells[name]

    def pin(self, name, wanted):
        for pin, net in self.cell(name)[2]:
            if pin == wanted:
                return net
        return None


def read_clones(path):
    pairs = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 6:
            fail(f"unparsed line in {path}: {line.rstrip()}")
        original, copy = fields[0], fields[2]
        if copy == "moved":
            continue
        pairs.append((original, copy))
    if not pairs:
        fail(f"no copy in {path}")
    return pairs


# spare registers in the golden
def write_golden(before, pairs, target):
    spares = []
    for original, copy in pairs:
        if copy in before.cells:
            fail(f"copy {copy} is already in {before.path}")
        master, _, pins = before.cell(original)
        inputs = [f".{pin}({net.rstrip()} )" if net.startswith("\\") else f".{pin}({net})"
                  for pin, net in pins if pin not in OUTPUT_PINS]
        spares.append(f" {master} {escaped(copy)} ({', '.join(inputs)});\n")
    end = before.text.rindex("endmodule")
    open(target, "w").write(before.text[:end] + "".join(spares) + before.text[end:])


# copies' readers moved onto the originals
def write_candidate(after, pairs, target):
    text = after.text
    edits = []
    moves = []
    for original, copy in pairs:
        copy_net = after.pin(copy, "QN")
        original_net = after.pin(original, "QN")
        if not copy_net:
            fail(f"copy {copy} drives nothing")
        if not original_net:
            fail(f"original {original} has no QN net in {after.path}")
        _, span, pins = after.cell(copy)
        if {pin for pin, _ in pins} & OUTPUT_PINS != {"QN"}:
            fail(f"copy {copy} has outputs other than QN")
        cell_text = text[span[0]:span[1]]
        opened = re.sub(r"\.QN\(\s*" + re.escape(copy_net.rstrip()) + r"\s*\)", ".QN()", cell_text)
        edits.append((span, opened))
        moves.append((copy_net, original_net.rstrip()))

    for (start, end), cell_text in sorted(edits, reverse=True):
        text = text[:start] + cell_text + text[end:]

    for copy_net, original_net in moves:
        text = re.sub(r"(?m)^ *wire +" + re.escape(copy_net.rstrip()) + r" *;\n", "", text)
        text, readers = net_pattern(copy_net).subn(lambda _: original_net, text)
        if readers == 0:
            fail(f"no reader of {copy_net.strip()}")
    open(target, "w").write(text)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    clones, before_path, after_path, golden, candidate = sys.argv[1:]
    pairs = read_clones(clones)
    before = Netlist(before_path)
    after = Netlist(after_path)

    copies = {copy for _, copy in pairs}
    if len(copies) != len(pairs):
        fail(f"a copy is listed twice in {clones}")
    extra = sorted(name for name, cell in after.cells.items()
                   if name not in before.cells and cell[0].startswith("SDF") and name not in copies)
    if extra:
        fail(f"{len(extra)} registers of {after_path} are neither in {before_path} nor in the clone list, "
             f"such as {extra[0]}")

    write_golden(before, pairs, golden)
    write_candidate(after, pairs, candidate)
    originals = len({original for original, _ in pairs})
    print(f"pair_clones: {len(pairs)} copies of {originals} registers paired")


if __name__ == "__main__":
    main()
