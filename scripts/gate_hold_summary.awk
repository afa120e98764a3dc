# Sums the gate hold checks' counts by scope over bench logs, and fails on a count that stays at
# zero or on fewer scopes than the caller expects (awk -v scopes=N)

/^gate hold check:/ {
  scope = $NF
  seen[scope] = 1
  field = 0
  for (i = 4; i < NF; i++)
    if ($i ~ /^[0-9]+$/)
      count[scope, ++field] += $i
  fields[scope] = field
}

END {
  for (scope in seen) {
    found++
    line = scope ":"
    for (field = 1; field <= fields[scope]; field++) {
      line = line " " count[scope, field]
      if (count[scope, field] == 0)
        empty[scope] = 1
    }
    print line
    if (scope in empty) {
      print scope ": gate hold check met nothing to check"
      failed = 1
    }
  }
  if (found < scopes + 0) {
    print "gate hold check: " found " scopes found, " scopes " expected"
    failed = 1
  }
  exit failed
}
