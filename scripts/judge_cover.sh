#!/usr/bin/env bash
# Sum the COVER lines of bench logs ("COVER name count name count ...") and
# fail unless every case counted occurs at least once
set -u
awk '/^COVER / { for (i = 2; i < NF; i += 2) { total[$i] += $(i + 1); if (!($i in seen)) { seen[$i] = 1; order[++n] = $i } } }
  END { bad = 0
        for (i = 1; i <= n; i++) { printf "%-40s %8d\n", order[i], total[order[i]]; if (total[order[i]] == 0) { print "FAIL " order[i] " never occurs"; bad = 1 } }
        if (n == 0) { print "FAIL no cover counts"; bad = 1 }
        exit bad }' "$@"
