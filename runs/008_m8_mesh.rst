M8 and M9 mesh
==============

The plan's grid has straps on M8 and M9 with via stacks down to the M1 and M2 rails and the macros' M4 supply
pins. The committed grid has M9 straps only, because horizontal M8 straps left rail segments unconnected. We
tried the mesh again at the floorplan stage (M8 horizontal at a pitch of 8.64 um, M9 vertical as before, M8 to
M9 vias at a cut pitch of 0.114 um):

=====  ===============================================================  ======================================
try    M8 straps                                                        result
=====  ===============================================================  ======================================
a      0.24 um wide, each centred on a rail of its own net              PDN-0179, rails unconnected near M8
b      as a, with vias from M2 to M8 as well                            PDN-0179, 233 unconnected spans
c      0.10 um wide, as a                                               PDN-0179, 268 unconnected spans
d      0.04 um wide (the least), as a                                   PDN-0179, 268 unconnected spans
=====  ===============================================================  ======================================

M8 runs in the same direction as the rails, so every M8 strap lies over the whole length of the rows beneath
it. The grid generator then made no stack from those rails to M9. With narrow straps the unconnected spans were
the rails of the strap's own net under it and 0.54 um either side, over the full width of the core, whatever
the strap's width. The checks by the grid generator's own rules left no way round this with straps in M8's
preferred direction, short of leaving M8 out over every row.

The grid stays on M9 alone. What would give a mesh is M8 in the direction across the rails, which the
technology's preferred directions do not allow, or an M8 grid over the macro rows only, which is not a mesh.
Drop across the grid is still to be judged by the sign-off power check.
