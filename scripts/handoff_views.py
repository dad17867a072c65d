"""Hand-off views of a level."""

import hashlib
from pathlib import Path

# Notes that several views share
MODEL = "written from the routed parasitics without port drivers"
PARASITICS = "one extraction with one set of RC rules serves both corners, so both names hold the same file"
CONSTRAINTS = "constraints/{cell}.sdc read on the routed tree and written out with the port references as pins"

# Suffix after the level's name, kind, corner or mode, and note
VIEWS = (
    (".gds", "layout", "", ""),
    (".lef", "abstract", "", "pins, blockages and supply pins"),
    ("_slow.lib", "timing model", "SS", MODEL),
    ("_fast.lib", "timing model", "FF", MODEL),
    (".v", "routed netlist", "", ""),
    ("_slow.spef", "parasitics", "SS", PARASITICS),
    ("_fast.spef", "parasitics", "FF", PARASITICS),
    ("_func.sdc", "constraints", "func", CONSTRAINTS),
    ("_shift.sdc", "constraints", "shift", CONSTRAINTS),
)

# Notes that hold for one level alone
LEVEL_NOTES = {
    ("acl_top", ".gds"): "the eight slices' layout is merged in",
    ("acl_top_eco", ".gds"): "the eight slices' layout is merged in",
}

MANIFEST = "MANIFEST.tsv"
COLUMNS = ("file", "level", "view", "corner_or_mode", "bytes", "sha256", "commit", "run", "stamp", "source", "note")


def views(level, cell=None):
    """Each view of the level as (relative path, kind, corner or mode, note).

    The files carry the level's name and the views inside them the cell's, which is the level's unless given.
    """
    cell = cell or level
    rows = []
    for suffix, kind, scope, note in VIEWS:
        note = LEVEL_NOTES.get((level, suffix), note).format(level=level, cell=cell)
        if cell != level:
            note = ", ".join(part for part in (f"cell {cell}", note) if part)
        rows.append((f"{level}/{level}{suffix}", kind, scope, note))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder):
    """The manifest's rows by file, or None if there is no manifest."""
    path = Path(folder) / MANIFEST
    if not path.is_file():
        return None
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise ValueError(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        rows[fields[0]] = dict(zip(COLUMNS, fields))
    return rows
