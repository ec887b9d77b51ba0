# INTENT COUNT lines summed over the runs; the caller sets failed and runs
$1 == "INTENT" && $2 == "COUNT" {
  if (!($3 in evaluated)) {
    order[++checks] = $3
  }
  evaluated[$3] += $4
  fired[$3] += $5
}

END {
  printf "%-30s %14s %12s\n", "check", "evaluations", "antecedents"
  vacuous = 0
  list = ""
  for (i = 1; i <= checks; i++) {
    name = order[i]
    printf "%-30s %14d %12d\n", name, evaluated[name], fired[name]
    if (fired[name] == 0) {
      print "INTENT FAIL vacuous " name
      vacuous++
    }
    list = list sprintf("%s %s %d", i == 1 ? "" : ",", name, fired[name])
  }
  if (checks == 0) {
    printf "INTENT FAIL %d of %d runs failed, no run printed its counts\n", failed, runs
    exit 1
  }
  if (failed > 0 || vacuous > 0) {
    printf "INTENT FAIL %d of %d runs failed, %d of %d checks vacuous\n", failed, runs, vacuous, checks
    exit 1
  }
  printf "INTENT PASS %d checks evaluated in %d runs, antecedents fired:%s\n", checks, runs, list
}
