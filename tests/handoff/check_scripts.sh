#!/bin/bash
# Bad inputs for the hand-off checks: each case names the exit code it must give.
set -u

python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ]; then
        passed=$((passed + 1))
        echo "pass  $name (exit $got)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $got, expected $want"
        sed 's/^/      /' "$work/$name.log"
    fi
}

# Port tables, one port of each group
table() {
    cat > "$1" <<TABLE
# view $2 corner slow sdc test.sdc
port             dir      setup_ns    hold_ns
rst_n            in         6.6000       none
in_valid         in         3.4000    -1.9500
out_valid        out        0.3100     3.3800
reg_req          in         9.8400    -0.3200
scan_en          in         2.9000    -1.9000
TABLE
}
table "$work/flat.txt" flat
table "$work/model.txt" model
compare() {
    $python scripts/compare_ports.py --tolerance-ps 25 --optimistic-only --out "$work/comparison.txt" \
        --corner slow "$@"
}

expect 0 compare_equal compare "$work/model.txt" "$work/flat.txt"
sed 's/3.4000/3.4300/' "$work/model.txt" > "$work/model_apart.txt"
expect 1 compare_ingress_optimistic compare "$work/model_apart.txt" "$work/flat.txt"
sed 's/3.4000/3.3000/' "$work/model.txt" > "$work/model_pessimistic.txt"
expect 0 compare_ingress_pessimistic compare "$work/model_pessimistic.txt" "$work/flat.txt"
sed 's/ 6.6000/ 8.9000/' "$work/model.txt" > "$work/model_reset.txt"
expect 1 compare_reset_optimistic compare "$work/model_reset.txt" "$work/flat.txt"
sed 's/-0.3200/-0.3100/' "$work/model.txt" > "$work/model_near.txt"
expect 0 compare_within_tolerance compare "$work/model_near.txt" "$work/flat.txt"
sed 's/3.3800/none/' "$work/model.txt" > "$work/model_untimed.txt"
expect 1 compare_timed_once compare "$work/model_untimed.txt" "$work/flat.txt"
sed 's/0.3100/0.31ns/' "$work/model.txt" > "$work/model_garbled.txt"
expect 2 compare_garbled compare "$work/model_garbled.txt" "$work/flat.txt"
grep -v scan_en "$work/model.txt" > "$work/model_short.txt"
expect 2 compare_port_missing compare "$work/model_short.txt" "$work/flat.txt"
echo "spare_pin        in         1.0000     1.0000" >> "$work/model_stray.txt"
cat "$work/model.txt" "$work/model_stray.txt" > "$work/model_extra.txt"
cp "$work/model_extra.txt" "$work/flat_extra.txt"
expect 2 compare_port_in_no_group compare "$work/model_extra.txt" "$work/flat_extra.txt"
expect 2 compare_missing_file compare "$work/none.txt" "$work/flat.txt"

# Lane port tables, one port of each lane group, under the lane check's rule:
# no group may read better on the model at all.
lane_table() {
    cat > "$1" <<TABLE
# view $2 corner slow sdc lane.sdc
port             dir      setup_ns    hold_ns
rst_n            in         0.5804     0.3705
lane_id[0]       in        10.1810       none
snap_data[0]     in         2.1577     0.4472
srsp_valid       in         2.2914     0.3677
res_valid        out        2.2948     0.4344
cfg_warm_en      in         2.2888     0.3528
scan_in[0]       in         2.2177     0.4197
TABLE
}
lane_table "$work/lane_flat.txt" flat
lane_table "$work/lane_model.txt" model
lane_compare() {
    $python scripts/compare_ports.py --groups lane --tolerance-ps 0 --optimistic-only \
        --out "$work/lane_comparison.txt" --corner func-slow "$@"
}
expect 0 lane_compare_equal lane_compare "$work/lane_model.txt" "$work/lane_flat.txt"
sed 's/2.1577/2.1613/' "$work/lane_model.txt" > "$work/lane_model_optimistic.txt"
expect 1 lane_compare_snapshot_optimistic lane_compare "$work/lane_model_optimistic.txt" "$work/lane_flat.txt"
sed 's/0.4344/0.4310/' "$work/lane_model.txt" > "$work/lane_model_pessimistic.txt"
expect 0 lane_compare_results_pessimistic lane_compare "$work/lane_model_pessimistic.txt" "$work/lane_flat.txt"
expect 2 lane_compare_top_table lane_compare "$work/model.txt" "$work/flat.txt"

# Pin tables against a document
cat > "$work/block.lef" <<LEF
MACRO block
  SIZE 100 BY 50 ;
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10 0.5 10.3 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 12 0.5 12.3 ;
    END
  END data[1]
END block
LEF
$python scripts/pin_table.py "$work/block.lef" --macro block --out "$work/pins.rst" > /dev/null
cp "$work/pins.rst" "$work/doc_good.rst"
sed 's/10.15 to 12.15/10.15 to 12.60/' "$work/pins.rst" > "$work/doc_stale.rst"
expect 0 pins_match $python scripts/pin_table.py "$work/block.lef" --macro block --check "$work/doc_good.rst"
expect 1 pins_stale $python scripts/pin_table.py "$work/block.lef" --macro block --check "$work/doc_stale.rst"
sed 's/RECT  0 12/RECT  3 12/' "$work/block.lef" > "$work/inner.lef"
expect 2 pins_off_edge $python scripts/pin_table.py "$work/inner.lef" --macro block

# Manifest against a sign-off record
mkdir -p "$work/handoff/top" "$work/build"
echo layout > "$work/build/final.gds"
cp "$work/build/final.gds" "$work/handoff/top/top.gds"
digest=$(sha256sum "$work/build/final.gds" | cut -d' ' -f1)
echo "{\"verdict\": \"PASS\", \"inputs\": {\"$work/build/final.gds\": \"$digest\"}}" > "$work/report.json"
manifest() {
    $python scripts/manifest.py "$work/handoff" --out "$work/handoff/manifest.txt" \
        --file "top/top.gds=$work/build/final.gds" "$@"
}
expect 0 manifest_signed manifest --signoff "top=$work/report.json"
echo patched > "$work/build/final.gds"
cp "$work/build/final.gds" "$work/handoff/top/top.gds"
expect 1 manifest_not_signed manifest --signoff "top=$work/report.json"
echo layout > "$work/build/final.gds"
cp "$work/build/final.gds" "$work/handoff/top/top.gds"
sed 's/PASS/FAIL/' "$work/report.json" > "$work/failed.json"
expect 1 manifest_failed_signoff manifest --signoff "top=$work/failed.json"
expect 1 manifest_failed_signoff_allowed_open manifest --signoff "top=$work/failed.json" --open top
sed 's/"PASS"/"OPEN", "checks": {"mutants": {"status": "open"}}/' "$work/report.json" > "$work/open.json"
expect 1 manifest_open_signoff manifest --signoff "top=$work/open.json"
expect 0 manifest_open_signoff_allowed manifest --signoff "top=$work/open.json" --open top
sed 's/"PASS"/"OPEN"/' "$work/report.json" > "$work/open_unnamed.json"
expect 1 manifest_open_names_nothing manifest --signoff "top=$work/open_unnamed.json" --open top
echo stray > "$work/handoff/top/stray.txt"
expect 1 manifest_unlisted_file manifest --signoff "top=$work/report.json"
rm "$work/handoff/top/stray.txt" "$work/handoff/top/top.gds"
expect 1 manifest_missing_file manifest --signoff "top=$work/report.json"

# Hand-off SDC of a small block against its project-style SDC
cp tests/handoff/block.v tests/handoff/block.sdc "$work/"
liberty=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
net() {
    local name=$1 capacitance=$2
    shift 2
    printf '*D_NET %s %s\n*CONN\n' "$name" "$capacitance"
    printf '%s\n' "$@"
    printf '*CAP\n1 %s %s\n*END\n\n' "$name" "$capacitance"
}
{
    printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "block"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' \
        '*VERSION ""' '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' \
        '*T_UNIT 1 NS' '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' \
        '*PORTS' 'clk I' 'rst_n I' 'in_valid I' 'reg_req I' 'scan_en I' 'out_valid O' ''
    net clk 0.005 '*P clk I' '*I clock_root:A I'
    net clk_root 0.030 '*I clock_root:X O' '*I clock_near:A I' '*I clock_far:A I'
    net clk_near 0.005 '*I clock_near:X O' '*I capture:CLK I'
    net clk_far 0.060 '*I clock_far:X O' '*I launch:CLK I'
    net rst_n 0.005 '*P rst_n I' '*I reset_buffer:A I' '*I bypass_buffer:A I'
    net reset_pin 0.025 '*I reset_buffer:X O' '*I capture:RESET_B I' '*I bypass:A0 I'
    net bypass_select 0.002 '*I bypass_tie:L_LO O' '*I bypass:S I'
    net reset_late 0.300 '*I bypass_buffer:X O' '*I bypass:A1 I'
    net launch_reset 0.005 '*I bypass:X O' '*I launch:RESET_B I'
    net in_valid 0.005 '*P in_valid I' '*I valid_buffer:A I'
    net valid_pin 0.005 '*I valid_buffer:X O' '*I qualify:A I'
    net reg_req 0.005 '*P reg_req I' '*I request_buffer:A I'
    net request_pin 0.005 '*I request_buffer:X O' '*I qualify:B I'
    net scan_en 0.005 '*P scan_en I' '*I enable_buffer:A I'
    net enable_pin 0.005 '*I enable_buffer:X O' '*I mix:B I'
    net captured 0.005 '*I qualify:X O' '*I capture:D I'
    net stage 0.005 '*I capture:Q O' '*I mix:A I'
    net mixed 0.005 '*I mix:X O' '*I launch:D I'
    net result 0.005 '*I launch:Q O' '*I output_buffer:A I'
    net out_valid 0.010 '*I output_buffer:X O' '*P out_valid O'
} > "$work/block.spef"

block_timing() {
    local sdc=$1 report=$2
    shift 2
    env VIEW=block TOP=block LIBERTY="$liberty" TOP_NETLIST="$work/block.v" TOP_SPEF="$work/block.spef" \
        SDC_FILE="$sdc" CORNER=slow REPORT="$report" ENDPOINTS=1 "$@" \
        $TIMER -log "$report.log" scripts/port_timing.tcl
}
sdc_compare() {
    $python scripts/compare_ports.py --tolerance-ps 1 --each --names handoff,project --corner func-slow "$@" \
        --out "$work/sdc_comparison.txt"
}
expect 0 sdc_project block_timing "$work/block.sdc" "$work/project.txt" CLOCK_TREE_BUILT=1
expect 0 sdc_write env TOP=block LIBERTY="$liberty" NETLIST="$work/block.v" SPEF="$work/block.spef" \
    SDC_FILE="$work/block.sdc" CORNER=slow REFERENCE="$work/project.txt" OUT="$work/handoff.sdc" \
    $TIMER -log "$work/write.log" scripts/handoff_sdc.tcl
expect 0 sdc_standalone block_timing "$work/handoff.sdc" "$work/handoff.txt" STANDALONE=1
expect 0 sdc_match sdc_compare "$work/handoff.txt" "$work/project.txt"
awk '/set_input_delay/ && /-max/ && /in_valid/ { $2 = $2 + 0.01 } { print }' "$work/handoff.sdc" \
    > "$work/input_moved.sdc"
block_timing "$work/input_moved.sdc" "$work/input_moved.txt" STANDALONE=1 > /dev/null 2>&1
expect 1 sdc_input_delay_moved sdc_compare "$work/input_moved.txt" "$work/project.txt"
{ echo "source /opt/signoff/sdc.tcl"; cat "$work/handoff.sdc"; } > "$work/sourcing.sdc"
expect 1 sdc_sources_a_file block_timing "$work/sourcing.sdc" "$work/sourcing.txt" STANDALONE=1

# Model constraints of the small block
model_constraints() {
    local sdc=$1 bounds=$2 out=$3
    env TOP=block LIBERTY="$liberty" NETLIST="$work/block.v" SPEF="$work/block.spef" SDC_FILE="$sdc" \
        CORNER=slow BOUNDS="$bounds" OUT="$out" $TIMER -log "$out.log" scripts/model_sdc.tcl
}
# Exit code of a command that must stop with the given message, 3 if it stops without it
stops_with() {
    local message=$1
    shift
    "$@" > "$work/stop.log" 2>&1
    local code=$?
    cat "$work/stop.log"
    if [ "$code" -ne 0 ] && ! grep -q -- "$message" "$work/stop.log"; then
        return 3
    fi
    return "$code"
}
expect 0 model_sdc model_constraints "$work/handoff.sdc" rst_n:clk "$work/model.sdc"
block_timing "$work/model.sdc" "$work/model.txt" STANDALONE=1 > /dev/null 2>&1
# The model constraints have no check at the bypass input, an unclocked end, and fold it into rst_n.
grep -v ' end:none ' "$work/project.txt" > "$work/project_clocked.txt"
expect 0 model_sdc_never_looser $python scripts/compare_ports.py --tolerance-ps 0.1 --optimistic-only \
    --corner slow "$work/model.txt" "$work/project_clocked.txt" --out "$work/model_comparison.txt"
expect 1 model_sdc_bound_changed grep -q "set_max_delay" "$work/model.sdc"
expect 1 model_sdc_bound_left_out stops_with "rst_n:clk is a bounded port path" \
    model_constraints "$work/handoff.sdc" "" "$work/left_out.sdc"
expect 1 model_sdc_bound_without_path stops_with "scan_en:clk, which has no bounded path" \
    model_constraints "$work/handoff.sdc" "rst_n:clk scan_en:clk" "$work/no_path.sdc"
{
    cat "$work/handoff.sdc"
    echo "create_clock -name board -period 5.0"
    echo "set_output_delay 1.0 -clock [get_clocks board] -max -add_delay [get_ports out_valid]"
    echo "set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks board] 5.0"
} > "$work/output_crossing.sdc"
expect 1 model_sdc_output_across_clocks stops_with "outputs reached across clocks: out_valid:clk" \
    model_constraints "$work/output_crossing.sdc" rst_n:clk "$work/output_crossing_model.sdc"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
