# Tie the clock of the first scan flop low
0,/^ *SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]* .*(\.CLK(/s/^\( *SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]* .*(\.CLK(\)[^)]*)/\11'b0)/
