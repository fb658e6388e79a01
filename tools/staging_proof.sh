#!/bin/sh
# equivalence from reset of the frozen RTL and a copy whose staging gate has lost its reset term
# usage: tools/staging_proof.sh FOLDER (a real path, not through a link); exit 0 only on a proof
set -e
out=$1
root=$(pwd -P)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
files="zrc_clock_gate zrc_sram_256x128 zrc_sram_256x64 zrc_cmd zrc_fetch zrc_depth_port zrc_fitter zrc_eval_seq zrc_bcast zrc_row_base zrc_lane zrc_mask_acc zrc_select zrc_pack akagi_zrc"
libraries=""
for vt in RVT LVT SLVT; do
  for library in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_$library"
  done
done

rm -rf "$out"
mkdir -p "$out/run/in"
cp -r "$root/rtl" "$out/mutant"
patch -s -p2 -d "$out/mutant" < "$root/tests/cases/staging_reset_term.patch"
grep -q 'stage_load | 1'"'"'b0' "$out/mutant/zrc_bcast.sv"

# both sides through the reference writer, macros behind boxes that see the address only with ce_in
# and the data only on a write; the mutant side is then lowered to gate cells, which the second design needs
for side in golden mutant; do
  if [ $side = golden ]; then source_dir=$root/rtl; else source_dir=$out/mutant; fi
  gatesyn ref --top akagi_zrc $(for library in $libraries; do echo --lib $library; done) -G LANES=16 \
    --findings "$out/${side}_findings.txt" -o "$out/$side.v" "$root/tests/cases/proof_macros.v" \
    $(for file in $files; do echo "$source_dir/$file.sv"; done) > "$out/${side}_ref.log" 2>&1
done
cat > "$out/lower.ys" <<EOS
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog -lib $out/mutant.v.boxes
read_verilog -icells $out/mutant.v
hierarchy -top akagi_zrc
techmap
setundef -zero
opt_clean -purge
write_verilog -noattr -noexpr $out/run/in/mutant_gates.v
EOS
yosys -q -l "$out/lower.log" "$out/lower.ys" > /dev/null
cp "$out/golden.v" "$out/golden.v.boxes" "$out/run/in/"
cp "$out/mutant.v.boxes" "$out/run/in/mutant_gates.v.boxes"

quoted=$(for library in $libraries; do printf "'%s'," "$library"; done)
cat > "$out/run/job.yaml" <<EOS
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant_gates.v', 'in/mutant_gates.v.boxes']
verilog_design1_top: 'akagi_zrc'
verilog_design2_top: 'akagi_zrc'
liberty_files: [${quoted%,}]
mode: reset
coarse_cells: true
fine_cells: both
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 3
threads: ${PROOF_THREADS:-4}
budget_wall_s: ${PROOF_BUDGET_S:-1200}
report_json: report.json
log_file: eqcheck.log
EOS
cd "$out/run"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log | tail -1
echo "staging proof: eqcheck exit $status"
exit $status
