/^   \* - / {
  row++
  cell = 0
  print
  next
}

# the fourth cell after the bus name holds the length; the first row is the header
/^     - / {
  cell++
  if (row == 2 && cell == 4) {
    print "     - 9999.9"
    next
  }
}

{
  print
}
