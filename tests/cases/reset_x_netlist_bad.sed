# Planted fault for scripts/reset_x_check.sh --netlist: the inv_ack flop takes its own QN as D, so no reset reaches it and it keeps its power-up X.
/\\u_inv\.inv_ack\$/,/;$/ {
  /\.QN(/ {
    h
    s/^.*\.QN(\([^)]*\)).*$/\1/
    x
  }
  /\.D(/ {
    G
    s/\.D([^)]*)\(.*\)\n\(.*\)$/.D(\2)\1/
  }
}
