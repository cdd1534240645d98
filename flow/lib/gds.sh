#!/bin/bash
# Stream out a routed block

set -euo pipefail
block=$1
build_dir=$2
shift 2
platform_dir=$FLOW_HOME/platforms/asap7

# Make the layer technology with every LEF, its paths relative to the DEF
lefs=("$platform_dir/lef/asap7_tech_1x_201209.lef")
gds_files=()
for vt in L R SL; do
  lefs+=("$platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gds_files+=("$platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
for extra in "$@"; do
  case $extra in
    *.lef) lefs+=("$extra") ;;
    *.gds) gds_files+=("$extra") ;;
    *) echo "gds: $extra is neither LEF nor GDS" >&2; exit 1 ;;
  esac
done
echo "flow: $block layer technology with ${#lefs[@]} LEFs"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform_dir/KLayout/asap7.lyt" --output "$build_dir/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$build_dir"

# Read only the LEFs listed, not every LEF beside the DEF, where the block's
# own abstracts lie
sed -i 's|<lefdef>|<lefdef>\n   <read-lef-with-def>false</read-lef-with-def>|' "$build_dir/klayout.lyt"
grep -q '<read-lef-with-def>false' "$build_dir/klayout.lyt"

# Merge the cells' layouts into the routed DEF. The SRAM models have no layout.
echo "flow: $block stream out with ${#gds_files[@]} layouts"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$block" -rd in_def="$build_dir/final.def" \
  -rd in_files="${gds_files[*]}" -rd seal_file= -rd out_file="$build_dir/final.tmp.gds" \
  -rd tech_file="$build_dir/klayout.lyt" -rd layer_map= -r "$FLOW_HOME/util/def2stream.py"
mv "$build_dir/final.tmp.gds" "$build_dir/final.gds"
echo "flow: wrote $build_dir/final.gds"
