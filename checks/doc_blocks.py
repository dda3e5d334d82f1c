"""Tables written into the marked blocks of a document, and the checks that the document and its inputs agree."""

import os
import re
import sys

BEGIN = re.compile(r"^\.\. begin generated: (\S+)\s*$")
END = re.compile(r"^\.\. end generated: (\S+)\s*$")

# Blocks with a generator of their own, which the other generators of the
# same document leave as they stand
SEPARATE_BLOCKS = {
    "model-check": "checks/model_check.py",
    "model-check-listed": "checks/model_check.py",
    "model-check-exceptions": "checks/model_check.py",
}


class DocumentError(Exception):
    """Raised when a document or an input of its tables is missing or does not fit."""


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def table(header, rows):
    """A simple reStructuredText table, with the first column left as the row's name."""
    rows = [[str(cell) for cell in row] for row in rows]
    if not rows:
        raise DocumentError(f"table {header[0]!r} has no rows")
    widths = [max(len(str(header[column])), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(name).ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def replace_blocks(path, blocks, only=False, kept=()):
    """Write each block between its markers.

    Every block must have a marker, and every marker a block unless another
    generator writes it or it is named in kept, for a run that writes only
    some of the document's tables. With only set, the markers of every other
    block are left as they stand.
    """
    if not os.path.isfile(path):
        raise DocumentError(f"missing document {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    out = []
    found = []
    index = 0
    while index < len(lines):
        line = lines[index]
        begin = BEGIN.match(line)
        if not begin:
            if END.match(line):
                raise DocumentError(f"{path}:{index + 1}: end marker without a begin")
            out.append(line)
            index += 1
            continue
        name = begin.group(1)
        keep = name not in blocks and (only or name in SEPARATE_BLOCKS or name in kept)
        if name not in blocks and not keep:
            raise DocumentError(f"{path}:{index + 1}: no generator for block {name}")
        end = index + 1
        while end < len(lines) and not END.match(lines[end]):
            end += 1
        if end == len(lines) or END.match(lines[end]).group(1) != name:
            raise DocumentError(f"{path}:{index + 1}: block {name} has no end marker of its own")
        if keep:
            out += lines[index:end + 1]
        else:
            out += [line, "", blocks[name].strip("\n"), "", lines[end]]
            found.append(name)
        index = end + 1
    missing = sorted(set(blocks) - set(found))
    if missing:
        raise DocumentError(f"{path} has no place for the blocks {', '.join(missing)}")
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(out))
    os.replace(path + ".tmp", path)
    return found


def fixed(value, digits=1):
    return f"{value:,.{digits}f}"
