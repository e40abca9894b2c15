#!/bin/bash
# usage: tests/scripts/timing_agreement_bad_input.sh, from the repository root,
# after make timing-agreement; SIGNOFF_OUT names the partition's sign-off run
# as SIGNOFF_OUT_wce_position did there
set -u -o pipefail

flow=build/agreement/wce_position
signoff=${SIGNOFF_OUT:-build/signoff/wce_position_160}
folder=build/scripts/timing_agreement_bad
rm -rf $folder
mkdir -p $folder
table=$(ls $signoff/timing/func/slow_*/sta.tsv 2>/dev/null)
for file in $flow/wce_position_func_slow.tsv $signoff/report.json $table build/agreement/sources.sha; do
  if [ ! -s $file ]; then
    echo "timing agreement bad input: FAIL (no $file)"
    exit 1
  fi
done
grep ' build/wce_position/' build/agreement/sources.sha > $folder/sources.sha

# a good copy of both sides, with links to the reports that stay whole
make_case() {
  mkdir -p $folder/$1/flow $folder/$1/signoff
  ln -s $(realpath $flow)/*.tsv $folder/$1/flow/
  ln -s $(realpath $signoff)/report.json $folder/$1/signoff/
  for report in $signoff/timing/*/*/sta.tsv; do
    mkdir -p $folder/$1/signoff/$(dirname ${report#$signoff/})
    ln -s $(realpath $report) $folder/$1/signoff/${report#$signoff/}
  done
}

# the flow's report cut in the middle of a row, the flow's report without
# its hold section, and the sign-off report cut after half of its lines
make_case flow_cut_row
rm $folder/flow_cut_row/flow/wce_position_func_slow.tsv
head -c $(( $(stat -c %s $flow/wce_position_func_slow.tsv) / 2 )) $flow/wce_position_func_slow.tsv \
  > $folder/flow_cut_row/flow/wce_position_func_slow.tsv
make_case flow_no_hold
rm $folder/flow_no_hold/flow/wce_position_func_slow.tsv
grep -v -P '^(section|worst|endpoint)\thold\t' $flow/wce_position_func_slow.tsv > $folder/flow_no_hold/flow/wce_position_func_slow.tsv
make_case signoff_cut
copy=$folder/signoff_cut/signoff/${table#$signoff/}
rm $copy
head -n $(( $(wc -l < $table) / 2 )) $table > $copy

# the good copy must pass, so that the failures below come from the cuts
make_case whole
python3 scripts/timing_agreement.py --commit test --sources $folder/sources.sha --out $folder/whole/table.rst \
  --level wce_position $folder/whole/flow $folder/whole/signoff > $folder/whole.log 2>&1
if [ $? -ne 0 ] || [ ! -s $folder/whole/table.rst ]; then
  echo "timing agreement bad input: FAIL (the good copy failed: $(cat $folder/whole.log))"
  exit 1
fi

status=0
for case in flow_cut_row flow_no_hold signoff_cut; do
  python3 scripts/timing_agreement.py --commit test --sources $folder/sources.sha --out $folder/$case/table.rst \
    --level wce_position $folder/$case/flow $folder/$case/signoff > $folder/$case.log 2>&1
  result=$?
  verdict=$(cat $folder/$case.log)
  echo "$case: $verdict"
  if [ $result -eq 0 ] || [[ "$verdict" != "timing_agreement: FAIL ("* ]] || [ -e $folder/$case/table.rst ]; then
    echo "$case: expected a failure and no table, got exit $result"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "timing agreement bad input: PASS (every bad report failed)"
else
  echo "timing agreement bad input: FAIL"
fi
exit $status
