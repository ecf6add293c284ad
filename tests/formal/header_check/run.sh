#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Next-state proof of the header checks on a netlist
# ----------------------------------------------------------------------------
set -euo pipefail

usage="usage: run.sh NETLIST(.v|.odb) OUT_DIR [--fault]"
netlist=${1:?$usage}
out=${2:?$usage}
mode=${3:-}
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/header_check
python=${PYTHON:-python3}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Registers and nets compared, and pins held in functional mode
compare="u_link.u_align.u_header_check* u_link.u_align.hdr_valid u_link.u_align.gear_load"
compare="$compare u_link.u_align.ev_hdr_* u_link.u_align.fix_pending* u_link.u_align.state*"
nets="u_link.u_align.header_good* u_link.u_align.header_fixed*"
ties="core_clk=1 test_mode=0 scan_en=0"

# Where Yosys recodes the align FSM it is one-hot in the netlist, and each
# RTL code (MSB first) is paired with the flop that the recoding gives it.
# Where it keeps the RTL's binary codes, the state bits are compared as they
# are.
one_hot="u_link.u_align.state=000>00001,100>00010,010>00100,001>01000,011>10000"

# The top bit of each read pointer's Gray code equals its binary top bit, and
# synthesis keeps only the binary flop.
same="u_link.u_eb0.rd_gray[3]=u_link.u_eb0.rd_ptr[3] u_link.u_eb1.rd_gray[3]=u_link.u_eb1.rd_ptr[3]"
same="$same u_link.u_eb2.rd_gray[3]=u_link.u_eb2.rd_ptr[3]"

if [ ! -f "$netlist" ]; then
  echo "FAIL  netlist $netlist not found"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
cd "$out"
start=$(date +%s)

# ============================================================================
# Netlist
# ============================================================================
case "$netlist" in
  *.odb)
    NETLIST_ODB=$netlist NETLIST_OUT=$PWD/netlist.v \
      openroad -no_init -exit "$here/write_netlist.tcl" > netlist.log 2>&1
    ;;
  *)
    cp "$netlist" netlist.v
    ;;
esac

# Fault copy
# One XOR of the header CRC becomes an XNOR, and the proof must then fail.
if [ "$mode" = "--fault" ]; then
  "$python" "$here/flip_gate.py" netlist.v --under u_link.u_align.u_header_check0 > fault.txt
  cat fault.txt
fi

# ============================================================================
# Cell models
# ============================================================================
"$python" "$here/cell_models.py" --out cells.v \
  "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_{LVT,SLVT}_TT_nldm_*.lib.gz \
  "$lib_dir"/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_220123.lib

# ============================================================================
# RTL and netlist, flattened
# ============================================================================
rtl_dir=${HEADER_CHECK_RTL:-$root/rtl}
rtl="$rtl_dir/csirx_pkg.sv $rtl_dir/csirx_crc_pkg.sv $rtl_dir/csirx_slice_pkg.sv"
rtl="$rtl $(ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ')"
rtl="$rtl $root/sim/fakeram_256x128.sv $root/sim/fakeregfile_64x64.sv"

# The tile is a black box on both sides, and its ports come from its RTL.
yosys -q -l gold.log -p "
  read_slang -D SYNTHESIS --top csirx --blackboxed-module csirx_slice $rtl
  hierarchy -top csirx
  proc
  flatten
  memory
  opt_clean
  dffunmap
  opt_clean
  write_json gold.json
  select =csirx_slice
  write_verilog -blackboxes -noattr -selected tile.v
"

yosys -q -l gate.log -p "
  read_verilog cells.v
  read_verilog -lib tile.v
  read_verilog netlist.v
  hierarchy -top csirx
  setattr -mod -unset keep_hierarchy
  proc
  flatten
  opt_clean
  dffunmap
  opt_clean
  write_json gate.json
"

# ============================================================================
# Register cut and miter
# ============================================================================
# The name patterns are passed unexpanded.
encoding=()
if grep -q 'u_align/state\[3\]' netlist.v; then
  encoding=(--encoding "$one_hot")
fi
set -f
# shellcheck disable=SC2086
"$python" "$here/next_state.py" --gold gold.json --gate gate.json --top csirx \
  --compare $compare --nets $nets "${encoding[@]}" --same $same --tie $ties \
  --out halves.json --report registers.txt
set +f

yosys -q -l miter.log -p "
  read_json halves.json
  hierarchy -check
  delete t:\$scopeinfo
  opt_clean
  miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
  hierarchy -top miter
  opt_clean
  write_rtlil miter.il
"

# ============================================================================
# Proof
# ============================================================================
cp "$here/header_check.sby" .
set +e
sby -f header_check.sby > sby.log 2>&1
set -e
status=$(cat header_check/status 2>/dev/null | awk '{print $1}')
status=${status:-ERROR}
seconds=$(( $(date +%s) - start ))
compared=$(grep -E -c ' (\$dff|recoded|net) ' registers.txt || true)
tail -n 4 sby.log

if [ "$mode" = "--fault" ]; then
  if [ "$status" = FAIL ]; then
    echo "PASS  header check proof fails on the fault copy as it must ($compared registers and nets, $seconds s)"
    exit 0
  fi
  echo "FAIL  header check proof ended $status on the fault copy, where a counterexample was expected"
  exit 1
fi
if [ "$status" = PASS ]; then
  echo "PASS  header check next-state proof, $compared registers and nets ($seconds s)"
  exit 0
fi
echo "FAIL  header check next-state proof ended $status, see $PWD/sby.log"
exit 1
