# deliberate fault for the scan shift check: every forwarding gate's enable is tied high, so
# the forwarded clocks follow their clocks in shift mode
/ AND2x[0-9]+_ASAP7_75t_[A-Z]+ \\u_forward_/ { gate = 1 }
gate && /\.B\(/ { sub(/\.B\([^)]*\)/, ".B(1'b1)") }
gate && /\);/ { gate = 0 }
{ print }
