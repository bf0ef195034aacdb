# the start is the reference of the other variants and freezes nothing itself
