"""Simple tables of a reStructuredText document, read by section and title."""
import re
from dataclasses import dataclass, field


class TableError(ValueError):
    """A table that cannot be read as written."""


@dataclass
class Table:
    section: str
    title: str
    line: int
    header: list = field(default_factory=list)
    rows: list = field(default_factory=list)

    def where(self, row=None):
        text = f"table '{self.title}' (line {self.line})"
        return text if row is None else f"{text}, row {row}"


BORDER = re.compile(r"^ *=+( +=+)* *$")
DIRECTIVE = re.compile(r"^\.\. table:: *(.*)$")


def _columns(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def _cells(line, columns, table, number):
    if line[:columns[0][0]].strip():
        raise TableError(f"{table.where()}: line {number} starts left of the table")
    cells = []
    for index, (start, end) in enumerate(columns):
        if index + 1 < len(columns):
            stop = columns[index + 1][0]
            if line[end:stop].strip():
                raise TableError(f"{table.where()}: line {number} runs across a column boundary")
        else:
            stop = len(line)
        cells.append(line[start:stop].strip())
    return cells


def _read_table(lines, start, section, title):
    """Read the simple table whose first border is lines[start]; return (table, next line)."""
    table = Table(section, title, start + 1)
    columns = _columns(lines[start])
    indent = len(lines[start]) - len(lines[start].lstrip())
    borders = 1
    rows = []
    number = start + 1
    while True:
        if number >= len(lines):
            raise TableError(f"{table.where()}: no closing border")
        line = lines[number].rstrip()
        number += 1
        if BORDER.match(line):
            if _columns(line) != columns:
                raise TableError(f"{table.where()}: border at line {number} does not match the first")
            borders += 1
            following = lines[number] if number < len(lines) else ""
            if borders == 3 or not following.strip() or not following.startswith(" " * indent + " ") \
                    and len(following) - len(following.lstrip()) < indent:
                break
            # rows above the second border of three are the header
            table.header = [" ".join(cell for cell in column if cell) for column in zip(*rows)]
            rows = []
            continue
        if not line.strip():
            raise TableError(f"{table.where()}: blank line at {number} inside the table")
        cells = _cells(line, columns, table, number)
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            raise TableError(f"{table.where()}: first row at line {number} has no first cell")
    if not rows:
        raise TableError(f"{table.where()}: no rows")
    table.rows = rows
    return table, number


def read_tables(text):
    """Every table directive of the document, in order, with the section it is in."""
    lines = text.splitlines()
    tables = []
    section = ""
    number = 0
    while number < len(lines):
        line = lines[number]
        if number + 1 < len(lines) and line.strip() and re.match(r"^[-=~^]{3,}$", lines[number + 1]) \
                and len(lines[number + 1]) >= len(line.rstrip()) and not BORDER.match(line):
            section = line.strip()
            number += 2
            continue
        match = DIRECTIVE.match(line)
        if match:
            title = match.group(1).strip()
            number += 1
            while number < len(lines) and (not lines[number].strip() or lines[number].strip().startswith(":")):
                number += 1
            if number >= len(lines) or not BORDER.match(lines[number]):
                raise TableError(f"table '{title}' (line {number}): no simple table follows the directive")
            table, number = _read_table(lines, number, section, title)
            tables.append(table)
            continue
        number += 1
    return tables
