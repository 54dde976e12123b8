# Tie the scan enable of the first scan flop low
/^ *SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]* /,/;/{
  /\.SE(/{
    x
    /tied/{
      x
      b
    }
    s/.*/tied/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}
