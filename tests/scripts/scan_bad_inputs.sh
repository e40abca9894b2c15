#!/bin/bash
# usage: tests/scripts/scan_bad_inputs.sh, from the repository root
set -u -o pipefail

netlist=${NETLIST:-build/wce_position/6_final.v}
report=${SCAN_REPORT:-build/wce_position/reports/scan_chains.rpt}
folder=build/scripts/scan_bad
mkdir -p $folder
for file in $netlist $report; do
  if [ ! -s $file ]; then
    echo "scan bad inputs: FAIL (no $file)"
    exit 1
  fi
done

# a netlist whose chain 0 skips its eleventh flop: that flop takes its own
# output and the next flop the tenth's
python3 - $netlist $report $folder/skipped_flop.v <<'PYTHON'
import re, sys
netlist, report, output = sys.argv[1:]
rows = [line.split() for line in open(report).read().splitlines()[1:]]
names = [row[2].replace("\\", "") for row in rows if row[0] == "0"][10:12]
text = open(netlist).read()
connections = []
for name in names:
    start = text.index("\\" + name + " ")
    end = text.index(";", start)
    match = re.search(r"\.SCD\(([^()]*(?:\([^()]*\))?[^()]*)\)", text[start:end])
    connections.append((start + match.start(1), start + match.end(1), match.group(1)))
(first_start, first_end, first_net), (second_start, second_end, second_net) = connections
text = text[:second_start] + first_net + text[second_end:]
text = text[:first_start] + second_net + text[first_end:]
open(output, "w").write(text)
print("skipped", names[0], "between nets", first_net.strip(), "and", second_net.strip())
PYTHON

# a scan report that lists one flop fewer at the end of chain 1
last=$(awk '$1 == "1" { index_last = $2 } END { print index_last }' $report)
awk -v last=$last '!($1 == "1" && $2 == last)' $report > $folder/short_report.rpt

status=0
run() {
  local case=$1
  shift
  env "$@" > $folder/$case.log 2>&1
  local result=$?
  local verdict=$(grep '^scan_shift:' $folder/$case.log)
  if [ $result -eq 0 ] || [[ "$verdict" != "scan_shift: FAIL (wce_position, see "* ]]; then
    echo "$case: expected a failing shift, got exit $result and '$verdict'"
    status=1
    return
  fi
  echo "$case: exit $result"
  sed -n '/^chain /,/^scan:/p' $folder/$case.log | sed 's/^/  /'
}
run skipped_flop SCAN_FOLDER=$folder/skipped_flop_run scripts/scan_shift wce_position $folder/skipped_flop.v
run short_report SCAN_FOLDER=$folder/short_report_run SCAN_REPORT=$folder/short_report.rpt scripts/scan_shift wce_position $netlist

if [ $status -ne 0 ]; then
  echo "scan bad inputs: FAIL"
  exit 1
fi
echo "scan bad inputs: PASS (each bad input failed the shift)"
