# The block queue left free to move (placed, not fixed).
[eis::macro {u_blkq\W}] setPlacementStatus PLACED
