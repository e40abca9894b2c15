#!/bin/bash
# usage: tests/scripts/clock_tables_bad_input.sh, from the repository root,
# after make clock-report
set -u -o pipefail

reports=${FLAT_DIR:-build/flat}
folder=build/scripts/clock_tables_bad
rm -rf $folder
mkdir -p $folder
for file in $reports/clock_arrival_func_slow.rpt $reports/clock_func_slow.rpt; do
  if [ ! -s $file ]; then
    echo "clock tables bad input: FAIL (no $file)"
    exit 1
  fi
done

# a copy cut in the middle of a row, one cut after a whole row, and one
# without the column header
make_case() {
  mkdir -p $folder/$1
  cp $reports/clock_func_slow.rpt $folder/$1/
}
make_case cut_row
{ head -n 3000 $reports/clock_arrival_func_slow.rpt; sed -n 3001p $reports/clock_arrival_func_slow.rpt | cut -c1-70; } \
  > $folder/cut_row/clock_arrival_func_slow.rpt
make_case cut_line
head -n 3000 $reports/clock_arrival_func_slow.rpt > $folder/cut_line/clock_arrival_func_slow.rpt
make_case no_header
grep -v '^register ' $reports/clock_arrival_func_slow.rpt > $folder/no_header/clock_arrival_func_slow.rpt

status=0
for case in cut_row cut_line no_header; do
  python3 scripts/clock_tables.py --out $folder/$case/tables --commit test $folder/$case/clock_arrival_func_slow.rpt > $folder/$case.log 2>&1
  result=$?
  verdict=$(cat $folder/$case.log)
  echo "$case: $verdict"
  if [ $result -eq 0 ] || [[ "$verdict" != "clock_tables: FAIL ("* ]] || [ -e $folder/$case/tables ]; then
    echo "$case: expected a failure and no tables, got exit $result"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "clock tables bad input: PASS (every bad report failed)"
else
  echo "clock tables bad input: FAIL"
fi
exit $status
