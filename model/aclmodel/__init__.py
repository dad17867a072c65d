"""Dipolog-ACL reference model."""

NUM_GROUPS = 4
DEFAULT_NUM_SLICES = 8
LEGAL_NUM_SLICES = (4, 6, 8)
