index($0, " \\" flop " ") || index($0, " " flop " (") {
  inside = 1
}

inside && /\.RESET_B\(/ {
  sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)")
  tied++
}

inside && /\);/ {
  inside = 0
}

{
  print
}

END {
  if (tied != 1) {
    exit 1
  }
}
