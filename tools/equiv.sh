#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck of a laid-out netlist against the RTL
# ----------------------------------------------------------------------------
# Usage: tools/equiv.sh BLOCK NETLIST RTL..
set -eo pipefail

block=$1
netlist=$2
shift 2

# eqcheck refuses paths through links, so it runs in the real build folder.
work=$(realpath build)/$block/equiv
rm -rf "$work"
mkdir -p "$work/in"

libraries=$(echo 'source flow/lib/platform.tcl; puts [join [liberty_files SS] " "]' | tclsh)

# ---- Reference -------------------------------------------------------------
# The scan outputs have no function in the RTL, so they leave both designs.
gatesyn ref --top "$block" $(printf -- '--lib %s ' $libraries) \
    --remove-port scan_out --findings "$work/findings.txt" \
    -o "$work/in/ref.v" "$@"

# ---- Netlist ---------------------------------------------------------------
# The scan outputs become an inner bus of a copy of the netlist.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*scan_out,|,\s*scan_out(?=\))', '', text, count=1)
text = re.sub(r'\boutput (\[\d+:\d+\] )?scan_out;', r'wire \1scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PY
cp -r "$(dirname "$netlist")/stages" "$work/in/stages"

# ---- Proof -----------------------------------------------------------------
quoted=$(printf "'%s', " $libraries)
sed -e "s|@BLOCK@|$block|g" -e "s|@LIBERTY@|${quoted%, }|" tools/equiv.yaml > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
