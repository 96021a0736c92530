# SPARE CELLS
# One cluster of each kind list on a grid over each domain (specification, Spare cells).
# Each entry is a cell and its count; the cluster's tie cells come first.
set spare_kinds {
    TIELOx1 1 TIEHIx1 1
    INVx1 2 BUFx2 1 BUFx4 1
    NAND2x1 1 NOR2x1 1 NAND3x1 1 NOR3x1 1
    AND2x2 1 OR2x2 1 AND3x1 1 OR3x1 1
    AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
    XOR2x2 1 DFFHQNx1 1
}
set spare_flavour R

# Grid pitch at most 24.5 um, so no placed cell is more than about 17 um from the grid's
# nearest point, and 20 um where a point had to move off a macro.
set spare_pitch 24.5
set spare_rows 3
set spare_reach 20.0

# Furthest a cluster may move from its grid point to find free rows
set spare_search 14.0

# Cells left beyond this distance of their domain's clusters get a cluster of their own, at
# most this many a domain.
set spare_fill_reach 17.0
set spare_fill_limit 4

# An added cluster may stand farther from its cell than a grid cluster from its point, since
# it only has to come nearer than the cell's nearest cluster.
set spare_fill_search 20.0
