index($0, " \\" flop " ") || index($0, " " flop " (") {
  inside = 1
}

inside && /\.SCE\(/ {
  sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)")
  broken++
}

inside && /\);/ {
  inside = 0
}

{
  print
}

END {
  if (broken != 1) {
    exit 1
  }
}
