"""The speed grades' figures, read from the table that the constraints source.

The constraints take the period, port budgets and crossing bounds from constraints/uoc_grades.tcl,
by the grade that UOC_GRADE names. Scripts that read the constraints as text resolve those names
here, with the same default (850mhz) and the same table.
"""
import os
import re

TABLE = "constraints/uoc_grades.tcl"
SOURCE_LINE = f"source {TABLE}"


def grade_name(grade=None):
    return grade or os.environ.get("UOC_GRADE") or "850mhz"


def figures(grade=None, table=TABLE):
    """The grade's figures as a dict of name to number; an unknown grade or a table that can't be
    read is an error."""
    grade = grade_name(grade)
    with open(table) as text:
        body = re.search(r"set\s+uoc_grades\s+\{(.*?)\n\}", text.read(), re.S)
    if not body:
        raise SystemExit(f"speed grade: {table} holds no uoc_grades table")
    grades = {}
    for name, entries in re.findall(r"(\w+)\s+\{([^}]*)\}", body.group(1)):
        words = entries.split()
        if len(words) % 2:
            raise SystemExit(f"speed grade: {table}, grade {name} has an odd number of words")
        grades[name] = {key: float(value) for key, value in zip(words[::2], words[1::2])}
    if grade not in grades:
        raise SystemExit(f"speed grade: {grade} is none of {sorted(grades)} in {table}")
    return grades[grade]


def resolve(value, known):
    """A number, or $name of a grade figure, as a float."""
    if value.startswith("$"):
        name = value[1:]
        if name not in known:
            raise SystemExit(f"speed grade: ${name} is no figure of the grade")
        return known[name]
    return float(value)


def set_lines(grade=None):
    """The grade's figures as Tcl assignments, in place of the line that sources the table."""
    known = figures(grade)
    lines = [f"# The figures of grade {grade_name(grade)}, from {TABLE}"]
    lines += [f"set {name} {value:g}" for name, value in known.items()]
    return lines
