# Event rate of each workload log on both ports, with the minimum and maximum.
# Exits 1 on a missing figure, on an error other than the rate check, on a rate below
# 'floor' when 'judge' is set, and on a seed 'expect_seed' whose rates differ from 'expect_rate'.
FNR == 1 {
  files++
  order[files] = FILENAME
  seed[FILENAME] = FILENAME
  sub(/^.*-/, "", seed[FILENAME])
  sub(/\.log$/, "", seed[FILENAME])
}
$1 == "FIGURE" && $2 == "event_rate_port0" suffix { rate[FILENAME, 0] = $3 }
$1 == "FIGURE" && $2 == "event_rate_port1" suffix { rate[FILENAME, 1] = $3 }
/^ERROR/ && !/events a cycle/ && !/^ERROR: .* failed$/ { other[FILENAME]++ }

END {
  bad = 0
  low = 0
  minimum = 2
  maximum = -1
  printf "%-6s %-8s %-8s\n", "seed", "port 0", "port 1"
  for (number = 1; number <= files; number++) {
    file = order[number]
    line = sprintf("%-6s", seed[file])
    for (port = 0; port < 2; port++) {
      if (!((file, port) in rate)) {
        line = line sprintf(" %-8s", "none")
        bad = 1
        continue
      }
      value = rate[file, port] + 0
      line = line sprintf(" %-8.4f", value)
      if (value < minimum) { minimum = value; minimum_at = seed[file] " port " port }
      if (value > maximum) { maximum = value; maximum_at = seed[file] " port " port }
      if (value < floor) low++
      if (seed[file] == expect_seed && rate[file, port] != expect_rate) {
        printf "seed %s port %d: rate %s, expected %s\n", seed[file], port, rate[file, port], expect_rate
        bad = 1
      }
    }
    if (other[file]) {
      line = line sprintf("  %d other errors, see %s", other[file], file)
      bad = 1
    }
    print line
  }
  if (files == 0 || maximum < 0) {
    print "no rate found"
    exit 1
  }
  printf "minimum %.4f (seed %s), maximum %.4f (seed %s)\n", minimum, minimum_at, maximum, maximum_at
  printf "%d of %d rates below %.2f\n", low, 2 * files, floor
  if (judge && low) bad = 1
  exit bad
}
