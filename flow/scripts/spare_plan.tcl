# SPARE CLUSTER
# Kind and count of each spare in a cluster, named without the cell
# library's suffix. A decode cluster, placed beside a register group named
# in SPARE_DECODE_GROUPS, carries two more four-input NORs, so that one
# cluster holds a 16-input zero detect.
set spare_flavour _ASAP7_75t_L
set cluster_gates {
  INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1
  NAND4xp75 1 NOR4xp75 2 AND4x1 1 OR4x1 1
  AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1
  XOR2x1 1 XNOR2x1 1
}
set decode_gates {NOR4xp75 2}
set cluster_flops {SDFHx1 1}
