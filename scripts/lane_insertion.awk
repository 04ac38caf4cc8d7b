# middle of the lane's shortest and longest clock tree path, rise and fall, at the smallest slew of the
# view's table
/timing_type : (min|max)_clock_tree_path/ {
  tables = 2
}
tables > 0 && /values\(/ {
  sub(/.*values\("/, "")
  split($0, values, ",")
  sum += values[1]
  count += 1
  tables -= 1
}
END {
  if (count != 4) {
    exit 1
  }
  printf "%.4f\n", sum / count
}
