# SYMMETRIC SATURATION
# Bit 0 of a part's rounded value is set wherever the old round and
# saturate gives 0x8000, which makes every result at or below -32,768 leave
# as -32,767. On the data nets d0 to d15 of the part's 16 registers this
# is d0 | (d15 & ~(d14 | ... | d1)), written as three levels of spares:
# four zero detects (the last one takes ~d15 on two inputs, so that no
# input stays on its tie), their NAND, and a NAND2 with ~d0.
for {set part 0} {$part < 4} {incr part} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set d($bit) [list data "u_egress.rounded\[[expr {16 * $part + $bit}]\]"]
  }
  set name sat_$part

  eco_gate ${name}_sign_low INVx2 A $d(15)
  eco_gate ${name}_kept_low INVx2 A $d(0)
  eco_gate ${name}_zero_high NOR4xp75 A $d(14) B $d(13) C $d(12) D $d(11)
  eco_gate ${name}_zero_middle NOR4xp75 A $d(10) B $d(9) C $d(8) D $d(7)
  eco_gate ${name}_zero_low NOR4xp75 A $d(6) B $d(5) C $d(4) D $d(3)
  eco_gate ${name}_zero_bottom NOR4xp75 A $d(2) B $d(1) C [list gate ${name}_sign_low] D [list gate ${name}_sign_low]
  eco_gate ${name}_minimum NAND4xp75 A [list gate ${name}_zero_high] B [list gate ${name}_zero_middle] \
    C [list gate ${name}_zero_low] D [list gate ${name}_zero_bottom]
  eco_gate ${name}_bit NAND2x1 A [list gate ${name}_minimum] B [list gate ${name}_kept_low]

  eco_rewire "u_egress.rounded\[[expr {16 * $part}]\]" D ${name}_bit
}
