#!/bin/bash
# The base-layer check on a small layout of kit cells and on copies of it: each case names the exit code it must give.
set -u
cd "$(dirname "$0")/../.."

python=${PYTHON:-python3}
klayout=${KLAYOUT:-klayout}
platform=${PLATFORM_DIR:?PLATFORM_DIR must name the layout platform}
kit_map=${PDK_ROOT:?PDK_ROOT must name the kit folder}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
work=${WORK:-$(mktemp -d)}
[ -n "${WORK:-}" ] || trap 'rm -rf "$work"' EXIT
mkdir -p "$work"
passed=0
failed=0
started=$SECONDS

expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ]; then
        passed=$((passed + 1))
        echo "pass  $name (exit $got): $(grep -m1 '^PASS\|^FAIL' "$work/$name.log")"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $got, expected $want"
        sed 's/^/      /' "$work/$name.log" | tail -40
    fi
}

# Exit code of the check on an ECO copy, 3 if its output lacks the given text. Words after the
# layer map go to the check as they are.
check() {
    local eco_def=$1 eco_gds=$2 wanted=$3 map=${4:-$platform/sg13g2.map}
    shift $(($# < 4 ? $# : 4))
    $python scripts/base_layers.py --base-def "$work/base.def" --base-gds "$work/base.gds" \
        --eco-def "$eco_def" --eco-gds "$eco_gds" --map "$map" --map "$kit_map" \
        --layer-names "$platform/sg13g2.lyp" --threads 1 "$@" > "$work/check.log" 2>&1
    local code=$?
    cat "$work/check.log"
    grep -q -- "$wanted" "$work/check.log" || return 3
    return "$code"
}

# Layouts, each DEF streamed as the flow streams its own
$python tests/base_layers/make_layouts.py defs "$work" || exit 1
for copy in base identical metal moved swapped flipped fill_removed pin_moved; do
    $klayout -zz -r flow/gds.py -rd def_file="$work/$copy.def" \
        -rd lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef" \
        -rd layouts="$platform/gds/sg13g2_stdcell.gds" -rd map="$platform/sg13g2.map" \
        -rd out="$work/$copy.gds" > "$work/$copy.stream.log" 2>&1 || { cat "$work/$copy.stream.log"; exit 1; }
done
$python tests/base_layers/make_layouts.py add-shape "$work/base.gds" "$work/poly.gds" 5 0 || exit 1
$python tests/base_layers/make_layouts.py add-shape "$work/base.gds" "$work/metal2.gds" 10 0 || exit 1
printf 'rerouted n1\nnets_touched 1\n' > "$work/touched_n1.txt"
printf 'rerouted n0\nnets_touched 1\n' > "$work/touched_n0.txt"
printf 'rerouted n0\nrerouted n1\n' > "$work/touched_cut_short.txt"
echo "layouts made in $((SECONDS - started)) s"

# Metal-only changes pass
expect 0 identical_copy check "$work/identical.def" "$work/identical.gds" "PASS base layers of eco_block: 6 base layers, 17 instances and 2 pins equal; metal changes on no layer"
expect 0 metal2_wire_added check "$work/metal.def" "$work/metal.gds" "metal changes on Metal2, 1 nets rerouted"

# The router may change only the nets that the ECO stage touched
expect 0 touched_net_rerouted check "$work/metal.def" "$work/metal.gds" "nets changed and not touched by the ECO stage: 0" \
    "$platform/sg13g2.map" --touched-nets "$work/touched_n1.txt"
expect 1 untouched_net_rerouted check "$work/metal.def" "$work/metal.gds" "1 nets changed that the ECO stage did not touch: n1" \
    "$platform/sg13g2.map" --touched-nets "$work/touched_n0.txt"

# Base-layer and instance changes fail
expect 1 cell_moved check "$work/moved.def" "$work/moved.gds" "moved: 1"
expect 1 master_swapped check "$work/swapped.def" "$work/swapped.gds" "u_cell_1 sg13g2_nand2_1 -> sg13g2_nor2_1"
expect 1 cell_flipped check "$work/flipped.def" "$work/flipped.gds" "flipped: 1"
expect 1 fill_cell_removed check "$work/fill_removed.def" "$work/fill_removed.gds" "removed: 1"
expect 1 gatpoly_shape_in_gds_only check "$work/base.def" "$work/poly.gds" "base layers differ: GatPoly.drawing;"
expect 1 cell_moved_in_def_only check "$work/moved.def" "$work/base.gds" "1 instances differ in the DEF (0 added, 0 removed, 1 moved"
expect 1 cell_moved_in_gds_only check "$work/base.def" "$work/moved.gds" "base layers differ: Activ.drawing"
expect 1 pin_moved check "$work/pin_moved.def" "$work/pin_moved.gds" "1 pins differ in the DEF (0 added, 0 removed, 1 moved"

# GDS and DEF must agree on the metal change
expect 1 metal2_shape_in_gds_only check "$work/base.def" "$work/metal2.gds" "Metal2 differ in the GDS, no net rerouted in the DEF"
expect 1 metal2_wire_in_def_only check "$work/metal.def" "$work/base.gds" "1 nets rerouted in the DEF, no metal or via layer differs"

# A check that cannot run fails
expect 2 eco_gds_missing check "$work/base.def" "$work/none.gds" "could not run: ECO GDS"
expect 2 def_line_unparsed check "$work/unparsed.def" "$work/base.gds" "unparsed COMPONENTS statement (unknown keyword + PLACD)"
expect 2 def_cut_short check "$work/cut_short.def" "$work/base.gds" "no END DESIGN"
grep -vw Metal3 "$platform/sg13g2.map" > "$work/no_metal3.map"
expect 2 map_without_metal3 check "$work/base.def" "$work/base.gds" "names no GDS layer for Metal3" "$work/no_metal3.map"
expect 2 touched_nets_cut_short check "$work/metal.def" "$work/metal.gds" "no nets_touched line" \
    "$platform/sg13g2.map" --touched-nets "$work/touched_cut_short.txt"
expect 2 map_missing check "$work/base.def" "$work/base.gds" "layer map $work/none.map" "$work/none.map"

echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
