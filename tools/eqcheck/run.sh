#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
# usage: run.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES...
set -euo pipefail

work=$1
netlist=$2
stages=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
lib_dir=$FCP_PLATFORM/lib/NLDM

# List the slow-corner libraries, macros last
libs=()
for vt in $FCP_VT_LIST; do
  tag=${vt}VT
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib")
  for group in AO OA SIMPLE; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_211120.lib.gz")
  done
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz")
done
for macro in $FCP_MACROS; do
  libs+=("$lib_dir/$macro.lib")
done

# Work in the real folder, with the inputs one folder below, as eqcheck asks
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

echo "eqcheck: reference from the RTL, without scan_out"
parameters=()
for parameter in ${FCP_PARAMS:-}; do
  parameters+=(-G "$parameter")
done
gatesyn ref --top fcp_top $(printf -- '--lib %s ' "${libs[@]}") "${parameters[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Let an x of the reference take any value only where the RTL reads past the end of an array
findings=$work/in/findings.txt
[ -s "$findings" ] || { echo "eqcheck: no findings in $findings"; exit 1; }
past_end=$(grep -E '^warning .*: this read of .* can pass the end of' "$findings" || true)
other_x=$(grep -E '^(undriven|z|full_case|parallel_case) ' "$findings" || true)
if [ -n "$past_end" ] && [ -z "$other_x" ]; then
  golden_x=dont_care
  echo "eqcheck: golden_x dont_care, for these reads past the end of an array, which the RTL leaves open:"
  echo "$past_end" | sed -E 's/^warning ([^ ]+): this read of ([^ ]+) can pass the end of (\[[^]]*\]).*/  \1 \2\3/'
else
  golden_x=free
  echo "eqcheck: golden_x free"
  if [ -n "$other_x" ]; then
    echo "eqcheck: the reference also holds undriven nets, z or case findings, so no x is let off:"
    echo "$other_x" | sed 's/^/  /'
  fi
fi

echo "eqcheck: candidate $netlist"
python3 "$here/netlist_copy.py" "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s#@LIBS@#${quoted%, }#" -e "s#@THREADS@#$FCP_THREADS#" -e "s#@WALL@#${FCP_EQ_WALL:-600}#" \
  -e "s#@GOLDEN_X@#$golden_x#" \
  "$here/job.yaml.in" > "$work/job.yaml"

echo "eqcheck: proving"
cd "$work"
eqcheck --config job.yaml
echo "eqcheck: equivalent"
