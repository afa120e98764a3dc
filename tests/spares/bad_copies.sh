#!/bin/bash
# Each bad copy of a layout must fail the spare check, and a netlist with a
# spare flop in a chain must fail the scan chain check.
set -uo pipefail
def=$1
netlist=$2
work=$3
lefs=$4
liberty=$5
config=$6
placement=$7
python=${PYTHON:-python3}
mkdir -p "$work"
lef_options=$(for lef in $lefs; do echo --lef "$lef"; done)
settings="--config $config --placement-report $placement"
liberty_options=$(for lib in $liberty; do echo --liberty "$lib"; done)
failures=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -eq 1 ]; } ||
     { [ "$want" = error ] && [ $status -eq 2 ]; }; then
    echo "ok   $name ($want): $(grep -m1 'FAIL\|^spares: ' "$work/$name.log" || tail -1 "$work/$name.log")"
  else
    echo "MISS $name: wanted $want, exit $status"
    tail -3 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

# Bad copies, one fault each
first_island=$(grep -o -m1 -E '^ *- spare_[0-9]+_' "$def" | sed -E 's/^ *- //')
"$python" - "$def" "$work" "$first_island" <<'PYTHON'
import re, sys
source, work, island = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

def component(name_pattern, edit):
    pattern = re.compile(r"^(\s*-\s+" + name_pattern + r"\s+\S+.*?;)", re.M | re.S)
    match = pattern.search(text)
    return text[:match.start()] + edit(match.group(1)) + text[match.end():]

# An island loses its exclusive-or
def drop(entry):
    return entry.replace("sg13g2_xor2_1", "sg13g2_xnor2_1")
open(f"{work}/missing_type.def", "w").write(component(re.escape(island) + r"xor2_1_b1", drop))

# A spare left movable
open(f"{work}/unfixed.def", "w").write(component(re.escape(island) + r"inv_2_b1", lambda e: e.replace("+ FIXED", "+ PLACED")))

# A logic cell far from every island: one cell moved to the die's far corner
die = re.search(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
def far(entry):
    return re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", f"+ PLACED ( {int(die.group(1)) - 20000} {int(die.group(2)) - 20000} )", entry)
open(f"{work}/out_of_reach.def", "w").write(component(r"(?!spare_)\S+(?=\s+sg13g2_(?:nand2|nor2|and2)_)", far))

# A spare input freed from its tie
nets = re.search(r"^NETS\s+\d+\s*;", text, re.M)
body = text[nets.end():]
tie_net = re.search(r"^\s*-\s+(" + re.escape(island) + r"tielo_\S+_low)(.*?);", body, re.M | re.S)
freed = re.sub(r"\(\s*" + re.escape(island) + r"\S+\s+\w+\s*\)", "", tie_net.group(2).split("+")[0], count=2)
cut = body[:tie_net.start(2)] + freed + body[tie_net.start(2) + len(tie_net.group(2).split("+")[0]):]
open(f"{work}/untied.def", "w").write(text[:nets.end()] + cut)

# Whole cells taken out, with their pins and the nets given
def without(cells, dropped_nets=()):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = re.findall(r"^\s*-\s+\S+\s+\S+.*?;\n", section.group(2), re.M | re.S)
    kept = [entry for entry in entries if entry.split()[1] not in cells]
    out = (text[:section.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) +
           text[section.start(2) + len(section.group(2)):])
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", out, re.M | re.S)
    entries = re.findall(r"^\s*-\s+\S+.*?;\n", nets.group(2), re.M | re.S)
    kept = [re.sub(r"\(\s*(\S+)\s+\S+\s*\)", lambda pin: "" if pin.group(1) in cells else pin.group(0), entry)
            for entry in entries if entry.split()[1] not in dropped_nets]
    return (out[:nets.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) +
            out[nets.start(2) + len(nets.group(2)):])

spares = re.findall(r"^\s*-\s+(spare_\d+_\S+)\s+(\S+)", text, re.M)

# Every buf_2 spare gone
open(f"{work}/no_buffer.def", "w").write(without({name for name, master in spares if master == "sg13g2_buf_2"}))

# A whole island gone, its ties and tie nets too
island_cells = {name for name, _ in spares if name.startswith(island)}
island_nets = set(re.findall(r"^\s*-\s+(" + re.escape(island) + r"tielo_\S+_low)", body, re.M))
open(f"{work}/island_removed.def", "w").write(without(island_cells, island_nets))

# One tie made to serve the inputs of two
ties = re.findall(r"^\s*-\s+(" + re.escape(island) + r"tielo_\S+_low)(.*?);", body, re.M | re.S)
(first, first_body), (second, second_body) = ties[:2]
moved = re.findall(r"\(\s*" + re.escape(island) + r"(?!tielo)\S+\s+\w+\s*\)", second_body.split("+")[0])
merged = body.replace(first_body.split("+")[0], first_body.split("+")[0].rstrip() + " " + " ".join(moved) + "\n", 1)
merged = merged.replace(second_body.split("+")[0], re.sub(r"\(\s*" + re.escape(island) + r"(?!tielo)\S+\s+\w+\s*\)", "",
                                                           second_body.split("+")[0]), 1)
open(f"{work}/tie_overloaded.def", "w").write(text[:nets.end()] + merged)
PYTHON

expect pass good "$python" scripts/spares.py "$def" $lef_options --state $settings
for name in missing_type unfixed out_of_reach untied no_buffer island_removed tie_overloaded; do
  expect fail "$name" "$python" scripts/spares.py "$work/$name.def" $lef_options --state $settings
done

# A placement report without its island count can't be checked against
grep -v spare_islands "$placement" > "$work/no_island_count.txt"
expect error no_island_count "$python" scripts/spares.py "$def" $lef_options --state --config "$config" \
  --placement-report "$work/no_island_count.txt"

# A chained flop renamed as a spare
flop=$(grep -o -m1 -E 'sg13g2_sdfrbpq_1 \\u_[A-Za-z_.]+\[[0-9]+\]\$_DFF_PN0_|sg13g2_sdfrbpq_1 u_[A-Za-z_]+_reg' "$netlist" | head -1 | cut -d' ' -f2)
sed "s|$(printf '%s' "$flop" | sed 's/[][\\.$*^/]/\\&/g') |\\\\spare_99_in_chain |" "$netlist" > "$work/spare_in_chain.v"
expect pass chains "$python" scripts/scan_chains.py --top gsc_lane --netlist "$netlist" $liberty_options
expect fail spare_in_chain "$python" scripts/scan_chains.py --top gsc_lane --netlist "$work/spare_in_chain.v" $liberty_options

[ $failures -eq 0 ] && echo "spare checks: every bad copy failed" || { echo "spare checks: $failures misses"; exit 1; }
