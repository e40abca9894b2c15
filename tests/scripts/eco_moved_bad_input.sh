#!/bin/bash
# usage: tests/scripts/eco_moved_bad_input.sh [RELEASE.def ECO.def], from the
# repository root
# The moved-instance check of the ECO passes on a small release and its ECO
# with one cell and a fill cell's place taken, and fails on copies in which a
# released cell moved by one site, turned, went or took another master, and on
# a DEF whose component count is wrong.
set -u -o pipefail

folder=build/scripts/eco_moved_bad
rm -rf $folder
mkdir -p $folder

cat > $folder/release.def <<'DEF'
VERSION 5.8 ;
DESIGN test_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_a sg13g2_inv_1 + PLACED ( 10080 11340 ) N ;
    - u_b sg13g2_buf_1 + PLACED ( 20160 11340 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 30240 11340 ) N ;
END COMPONENTS
END DESIGN
DEF
sed -e 's/COMPONENTS 3/COMPONENTS 3/' -e '/FILLER_0_1/d' \
  -e 's/^END COMPONENTS/    - eco_c sg13g2_or2_1 + PLACED ( 30240 11340 ) N ;\nEND COMPONENTS/' $folder/release.def > $folder/eco.def
sed -e 's/( 20160 11340 ) FS/( 20640 11340 ) FS/' $folder/eco.def > $folder/moved.def
sed -e 's/( 20160 11340 ) FS/( 20160 11340 ) N/' $folder/eco.def > $folder/turned.def
sed -e '/u_b /d' -e 's/COMPONENTS 3/COMPONENTS 2/' $folder/eco.def > $folder/removed.def
sed -e 's/u_b sg13g2_buf_1/u_b sg13g2_buf_2/' $folder/eco.def > $folder/resized.def
sed -e 's/COMPONENTS 3/COMPONENTS 4/' $folder/eco.def > $folder/miscounted.def

failed=0
if python3 scripts/eco_moved.py $folder/release.def $folder/eco.def > $folder/eco.log 2>&1; then
  echo "eco: $(tail -1 $folder/eco.log)"
else
  echo "eco: expected a pass, got: $(tail -1 $folder/eco.log)"
  failed=1
fi
for case in moved turned removed resized miscounted; do
  if python3 scripts/eco_moved.py $folder/release.def $folder/$case.def > $folder/$case.log 2>&1; then
    echo "$case: expected a failure, got exit 0"
    failed=1
  elif grep -q '^eco_moved: FAIL' $folder/$case.log; then
    echo "$case: $(grep '^eco_moved: FAIL' $folder/$case.log)"
  else
    echo "$case: no verdict: $(tail -1 $folder/$case.log)"
    failed=1
  fi
done
if [ $# -eq 2 ]; then
  python3 scripts/eco_moved.py "$1" "$2" > $folder/layout.log 2>&1 || failed=1
  echo "layout: $(tail -1 $folder/layout.log)"
fi
if [ $failed -eq 0 ]; then
  echo "eco moved bad input: PASS (the ECO passed, every damaged copy failed)"
else
  echo "eco moved bad input: FAIL"
fi
exit $failed
