#!/bin/bash
# Views check on spoiled hand-off views
#
# Usage: tests/cases/views_bad.sh [flow build folder]
#   default build/flow, whose views/ must already pass scripts/check_views.py against the STA
#   figures in views_check/ and the extraction in final_slow.spef and final_fast.spef
# Passes when the check fails on each spoiled copy with the matching message.

set -u

build=${1:-build/flow}
views=$build/views
figures=$build/views_check
work=$build/views_bad
status=0

# Link the good views into a scratch folder, then spoil one of them
# $1 case name, $2 view to replace, $3 expected message, stdin the spoiled view
run_case() {
  echo "views_bad: $1: running"
  rm -rf $work/$1
  mkdir -p $work/$1
  for file in $views/*; do
    ln -s "$(realpath $file)" $work/$1/
  done
  rm $work/$1/$2
  cat > $work/$1/$2
  python3 scripts/check_views.py $work/$1 $build/final.def --sta $sta --extraction $build/final > $work/$1.log 2>&1
  if [ $? -eq 0 ]; then
    echo "views_bad: FAIL, the check passed with $2 spoiled ($1)"
    status=1
  elif ! grep -qF "FAIL: $3" $work/$1.log; then
    echo "views_bad: FAIL, the check failed without '$3' ($1)"
    cat $work/$1.log
    status=1
  else
    echo "views_bad: $1: $(grep -m1 -F "FAIL: $3" $work/$1.log)"
  fi
}

# Check the good views first
mkdir -p $work
sta=$figures
if ! python3 scripts/check_views.py $views $build/final.def --sta $sta --extraction $build/final > $work/good.log 2>&1; then
  echo "views_bad: FAIL, the good views in $views do not pass"
  cat $work/good.log
  exit 1
fi

# Empty the fast timing model
run_case empty_liberty dvdec_fast.lib "dvdec_fast.lib is empty" < /dev/null

# Widen the abstract by one site
awk '/^ *SIZE / { $2 += 0.48 } { print }' $views/dvdec.lef > $work/wide.lef
run_case wide_abstract dvdec.lef "dvdec.lef SIZE" < $work/wide.lef

# Rename the reset pin in the slow timing model
sed 's/pin("rst_n")/pin("rst_n_renamed")/' $views/dvdec_slow.lib > $work/no_reset.lib
run_case no_reset dvdec_slow.lib "dvdec_slow.lib lacks the pins rst_n" < $work/no_reset.lib

# Move in_last half a pin pitch east in the abstract
awk '/^  PIN in_last$/ { pin = 1 } pin && /RECT/ { $2 += 1.44; $4 += 1.44 } /^  END in_last$/ { pin = 0 } { print }' \
  $views/dvdec.lef > $work/moved.lef
run_case moved_pin dvdec.lef "dvdec.lef pin in_last Metal4" < $work/moved.lef

# Put irq on Metal2 in the abstract
awk '/^  PIN irq$/ { pin = 1 } pin && /LAYER Metal3/ { sub("Metal3", "Metal2") } /^  END irq$/ { pin = 0 } { print }' \
  $views/dvdec.lef > $work/layer.lef
run_case pin_layer dvdec.lef "dvdec.lef pin irq Metal2" < $work/layer.lef

# Drop the Metal5 obstruction
awk '/^  OBS$/ { obs = 1 } obs && /LAYER Metal5/ { skip = 1; next } skip && /LAYER/ { skip = 0 } skip { next } { print }' \
  $views/dvdec.lef > $work/no_metal5.lef
run_case no_metal5 dvdec.lef "dvdec.lef has no obstruction on Metal5" < $work/no_metal5.lef

# Obstruct TopMetal2, which belongs to the chip
awk '/^  OBS$/ { print; print "    LAYER TopMetal2 ;"; print "     RECT 0.000 0.000 2419.200 1512.000 ;"; next } { print }' \
  $views/dvdec.lef > $work/top_metal2.lef
run_case top_metal2 dvdec.lef "dvdec.lef obstructs TopMetal2" < $work/top_metal2.lef

# Give fs_ready 50 ps more setup at the slow corner
awk '/pin\("fs_ready"\)/ { pin = 1 } pin && /setup_rising/ { setup = 1 }
     setup && /values\(/ { match($0, /-?[0-9.]+/); value = substr($0, RSTART, RLENGTH)
       sub(value, sprintf("%.5f", value + 0.05)); setup = 0; pin = 0 } { print }' \
  $views/dvdec_slow.lib > $work/setup.lib
run_case setup_off dvdec_slow.lib "dvdec_slow.lib fs_ready setup (rise) to clk" < $work/setup.lib

# Label the slow model as the fast one, as a session with both corners loaded would time it
sed -e 's/library (dvdec_slow)/library (dvdec_fast)/' -e 's/nom_temperature *: 125.0/nom_temperature : -40.0/' \
  -e 's/nom_voltage *: 1.08/nom_voltage : 1.32/' $views/dvdec_slow.lib > $work/mixed.lib
run_case mixed_corner dvdec_fast.lib "dvdec_fast.lib fs_valid clock-to-output (rise) from clk" < $work/mixed.lib

# Leave the model's area at the instances' sum
sed 's/^\( *area : \).*/\13263246.250 ;/' $views/dvdec_fast.lib > $work/area.lib
run_case area dvdec_fast.lib "dvdec_fast.lib area 3263246.25 um2" < $work/area.lib

# Drop the obstructions that flow/views.tcl put over drawn metal in the pin gaps
if [ -s $build/views_gap_metal.txt ]; then
  layer=$(awk 'NR == 1 { print $1 }' $build/views_gap_metal.txt)
  awk 'NR == FNR { drop[$1 " " sprintf("%.3f %.3f %.3f %.3f", $2, $3, $4, $5)] = 1; next }
       /^  OBS$/ { obs = 1 } obs && /LAYER/ { layer = $2 }
       obs && /RECT/ && ((layer " " $2 " " $3 " " $4 " " $5) in drop) { next } { print }' \
    $build/views_gap_metal.txt $views/dvdec.lef > $work/gap_metal.lef
  echo "views_bad: gap_metal: dropped obstruction rectangles over metal in the pin gaps: $(( $(wc -l < $views/dvdec.lef) - $(wc -l < $work/gap_metal.lef) ))"
  run_case gap_metal dvdec.lef "dvdec.lef leaves $layer shapes of dvdec.gds without an obstruction" < $work/gap_metal.lef
else
  echo "views_bad: gap_metal: not run, flow/views.tcl found no drawn metal in the pin gaps"
fi

# Take the block's own net off the most loaded output of the slow model
# The check must then read clock-to-output at the outside load alone, as it did before it added
# the pin's capacitance, and miss the routed STA.
port=$(awk '/^ *pin\("/ { match($0, /"[^"]*"/); pin = substr($0, RSTART + 1, RLENGTH - 2); output = 0 }
            /direction : output/ { output = 1 }
            output && /^ *capacitance :/ { value = $3 + 0; if (value > largest) { largest = value; name = pin } }
            END { print name }' $views/dvdec_slow.lib)
awk -v port="$port" 'index($0, "pin(\"" port "\")") { pin = 1 } pin && /^ *capacitance :/ { sub(/: [0-9.]+/, ": 0.0000"); pin = 0 } { print }' \
  $views/dvdec_slow.lib > $work/pin_capacitance.lib
echo "views_bad: pin_capacitance: $port, $(grep -A2 -F "pin(\"$port\")" $views/dvdec_slow.lib | grep -o 'capacitance : [0-9.]*') in the model"
run_case pin_capacitance dvdec_slow.lib "dvdec_slow.lib $port clock-to-output" < $work/pin_capacitance.lib

# Give the slow SPEF view nominal capacitance
sed 's/^\*C_UNIT .*/*C_UNIT 1 PF/' $views/dvdec_slow.spef > $work/nominal.spef
echo "views_bad: nominal_spef: $(grep -m1 '^\*C_UNIT' $views/dvdec_slow.spef) made $(grep -m1 '^\*C_UNIT' $work/nominal.spef)"
run_case nominal_spef dvdec_slow.spef "dvdec_slow.spef differs from the flow's extraction" < $work/nominal.spef
rm -f $work/nominal.spef $work/nominal_spef/dvdec_slow.spef

# Hold the good models against STA figures timed on the nominal extraction
sta=$work/nominal_figures
rm -rf $sta
mkdir -p $sta
cp $figures/sta_fast.txt $sta/
sed "s|^parasitics .*|parasitics $(realpath -m $build/final.spef)|" $figures/sta_slow.txt > $sta/sta_slow.txt
run_case nominal_sta dvdec_func.sdc "the STA figures for dvdec_slow.lib were timed on" < $views/dvdec_func.sdc
sta=$figures

# Hold the good models against missing STA figures
sta=$work/no_figures
rm -rf $sta
run_case no_figures dvdec_func.sdc "no routed STA figures $sta/sta_slow.txt" < $views/dvdec_func.sdc
sta=$figures

if [ $status -eq 0 ]; then
  echo "views_bad: PASS, the views check failed on every spoiled copy as expected"
fi
exit $status
