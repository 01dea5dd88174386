# Metal revision 0x01: bit 0 of REVISION is drawn from its tie-high cell
move net u_revision.gen_bit[0].low from u_revision.gen_bit[0].u_low/L to u_revision.gen_bit[0].u_high/H
