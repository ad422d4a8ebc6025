# Reset removal for the fault run

# Tie RESET_B of the flop named by -v flop=NAME high
index($0, " \\" flop "$") { inside = 1 }
inside && /\.RESET_B\(/ {
  sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)")
  inside = 0
  cut = 1
}
{ print }
END {
  if (!cut) {
    print "cut_reset: no flop " flop " with RESET_B" > "/dev/stderr"
    exit 1
  }
}
