#!/usr/bin/env bash
# Scan shift simulation of every chain of the wcu netlist in Icarus
# Usage: scripts/scan_shift_check.sh [--bad CASEFILE] [ODB]   (ODB also from $ODB, build folder $BUILD_DIR)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "scan_shift_check: $*" >&2
  exit 1
}

case_file=""
database=${ODB:-build/wcu/placed.odb}
while [ $# -gt 0 ]; do
  case $1 in
    --bad)
      [ $# -ge 2 ] || fail "--bad needs a case file"
      case_file=$2
      shift 2
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      database=$1
      shift
      ;;
  esac
done

for tool in openroad iverilog vvp timeout awk sed paste; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

[ -f "$database" ] || fail "$database not found"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "$case_file not found"
  case_file=$(cd "$(dirname "$case_file")" && pwd)/$(basename "$case_file")
fi

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit_models" ] || fail "$kit_models not found"

build=${BUILD_DIR:-build/scan}
mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -f "$build"/{wcu_scan.v,chains.txt,scan_chains.svh,trace.log,compile.log,sim.log,wcu_scan.vvp}
chain_count=20
chain_limit=800
limit_seconds=900

# Chain trace and netlist
# Each chain is traced backwards from its scan_out port, which has exactly one
# driver per net, through buffers and inverters. A flop reached twice, or on
# no chain, shows a fork or a gap that a forward walk could miss.
cat > "$build/trace_chains.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
if {$::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}
set block [ord::get_db_block]

proc clock_root {net} {
  if {$net eq "NULL"} {
    return "none"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    return "none"
  }
  set inst [$driver getInst]
  foreach pin {CLK A} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL"} {
      return [clock_root [$input getNet]]
    }
  }
  return [[$inst getMaster] getName]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set table [open $::env(SCAN_TABLE) w]
set seen [dict create]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set inverters 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem [expr {[llength $flops] == 0 ? "scan_out\[$index\] is not connected" :
        "SI of [[lindex $flops end] getName] is not connected"}]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set start "an undriven net"
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set start [$bterm getName]
        }
      }
      if {$start ne "scan_in\[$index\]"} {
        set problem "starts at $start, not scan_in\[$index\]"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      if {[dict exists $seen $inst]} {
        set problem "[$inst getName] is also on chain [dict get $seen $inst]"
        break
      }
      dict set seen $inst $index
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [$inst findITerm A] ne "NULL"} {
      if {[string match INV* $master]} {
        incr inverters
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "[$net getName] is driven by [$inst getName] ($master)"
    }
  }

  # write_verilog names the port's net after the port, so a second net of
  # that name would be shorted to the chain in the netlist.
  set namesake [$block findNet "scan_out\[$index\]"]
  if {$problem eq "" && $namesake ne "NULL" && $port ne "NULL" && $namesake ne [$port getNet]} {
    set driver [$namesake getFirstOutput]
    set problem "a net named scan_out\[$index\] apart from the port's is driven by\
      [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}], and the netlist shorts it to the port"
  }

  set clocks [lsort -unique [lmap inst $flops {clock_root [[$inst findITerm CLK] getNet]}]]
  set length [llength $flops]
  set inverting [expr {($length + $inverters) % 2}]
  puts $table [format "%d %d %d %d %s %s" $index $length $inverters $inverting \
    [expr {[llength $clocks] == 0 ? "none" : [join $clocks ,]}] [expr {$problem eq "" ? "ok" : $problem}]]
}
puts $table "flops $scan_flops [dict size $seen]"
close $table

write_verilog $::env(SCAN_NETLIST)
EOF

status=0
SCAN_ODB=$database SCAN_CASE=$case_file SCAN_CHAINS=$chain_count SCAN_TABLE=$build/chains.txt \
  SCAN_NETLIST=$build/wcu_scan.v timeout "$limit_seconds" \
  openroad -no_init -no_splash -threads 2 -exit "$build/trace_chains.tcl" > "$build/trace.log" 2>&1 || status=$?
if [ $status -ne 0 ] || ! grep -q '^flops ' "$build/chains.txt" 2>/dev/null || [ ! -s "$build/wcu_scan.v" ]; then
  tail -n 20 "$build/trace.log" >&2
  fail "the chain trace in openroad failed (exit $status), see $build/trace.log"
fi
grep -v '^\[INFO' "$build/trace.log" | sed '/^$/d' || true

# Chain rules
problems=0
printf '%-6s %-7s %-6s %-10s %s\n' chain flops invert clock status
while read -r index length inverters inverting clocks rest; do
  [ "$index" = flops ] && continue
  printf '%-6s %-7s %-6s %-10s %s\n' "$index" "$length" "$inverting" "$clocks" "$rest"
  if [ "$rest" != ok ]; then
    echo "scan_shift_check: chain $index is broken: $rest" >&2
    problems=$((problems + 1))
  fi
  if [ "$length" -gt $chain_limit ]; then
    echo "scan_shift_check: chain $index holds $length flops, over $chain_limit" >&2
    problems=$((problems + 1))
  fi
  if [ "$length" -gt 0 ] && [ "$clocks" != clk ] && [ "$clocks" != clk_reg ]; then
    echo "scan_shift_check: chain $index is clocked from $clocks, not from clk or clk_reg alone" >&2
    problems=$((problems + 1))
  fi
done < "$build/chains.txt"

read -r _ total traced < <(grep '^flops ' "$build/chains.txt")
echo "scan flops: $total, on chains scan_in[0..$((chain_count - 1))]: $traced"
if [ "$traced" -ne "$total" ]; then
  echo "scan_shift_check: $((total - traced)) scan flops are on no chain from scan_in to scan_out" >&2
  problems=$((problems + 1))
fi
top=$(sed -n 's/^\s*output \[\([0-9]*\):0\] scan_out;/\1/p' "$build/wcu_scan.v")
[ -n "$top" ] || fail "no scan_out port in $build/wcu_scan.v"
if [ $((top + 1)) -ne $chain_count ]; then
  echo "scan_shift_check: the netlist has $((top + 1)) chains, not $chain_count" >&2
  problems=$((problems + 1))
fi

# Chain table for the testbench
{
  for function in length inverting clock_name; do
    case $function in
      clock_name) echo "function automatic string chain_$function(input int index);" ;;
      *) echo "function automatic int chain_$function(input int index);" ;;
    esac
    echo "  case (index)"
    awk -v field=$function '$1 != "flops" {
      value = field == "length" ? $2 : field == "inverting" ? $4 : "\"" $5 "\""
      printf "    %d: return %s;\n", $1, value
    }' "$build/chains.txt"
    case $function in
      clock_name) echo "    default: return \"none\";" ;;
      *) echo "    default: return 0;" ;;
    esac
    echo "  endcase"
    echo "endfunction"
  done
} > "$build/scan_chains.svh"

# Cell models
# The kit's models are RVT only, so the LVT and SLVT names are made from them
# here. Cells that the project models itself are left out of the copies.
# Flop outputs get 20 ps clock-to-Q, because gated clocks arrive a few delta
# cycles late in a zero-delay simulation and would take their neighbour's new
# value.
own_models=(tb/sim_models/*.v)
[ -f "${own_models[0]}" ] || fail "no models in tb/sim_models"
own_cells=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${own_models[@]}" | paste -sd '|')
mkdir -p "$build/models"
rm -f "$build"/models/*.v
kit_files=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
for flavour in L SL; do
  for name in "${kit_files[@]}"; do
    [ -f "$kit_models/$name" ] || fail "$kit_models/$name not found"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.02 (\2, int_fwire_\3);/' \
      "$kit_models/$name" |
      awk -v own="^($own_cells)\$" '
        /^module / { name = $2; sub(/\(.*/, "", name); skip = name ~ own }
        !skip { print }
        /^endmodule/ { skip = 0 }' > "$build/models/${name%.v}_$flavour.v"
  done
done

netlist_cells=$(grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' "$build/wcu_scan.v" | sort -u | tr -d ' ' || true)
gates=$(grep -oE '^\s*ICG\w+' "$build/wcu_scan.v" | tr -d ' ' | sort -u || true)
for cell in $gates; do
  [[ $cell =~ ^($own_cells)$ ]] || fail "the netlist uses $cell, which has no model in tb/sim_models"
done
echo "cell types in the netlist: $(echo "$netlist_cells" | wc -l)"

# Compile
# Icarus does not take ifnone on edge-sensitive paths of the kit's flops with
# asynchronous set and reset, which the netlist does not use. Any other
# message fails the check.
echo '`timescale 1ns/1ps' > "$build/timescale.v"
status=0
timeout "$limit_seconds" iverilog -g2012 -s wcu_scan_tb -I "$build" -o "$build/wcu_scan.vvp" \
  "$build/timescale.v" "${own_models[@]}" "$build"/models/*.v "$build/wcu_scan.v" tb/wcu_scan_tb.sv \
  > "$build/compile.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -n 30 "$build/compile.log" >&2
  fail "iverilog exited with $status"
fi
known='sorry: ifnone with an edge-sensitive path is not supported'
if grep -Ev "$known" "$build/compile.log" | grep -q .; then
  grep -Ev "$known" "$build/compile.log" | head -n 20 >&2
  fail "unexpected iverilog messages, see $build/compile.log"
fi

# Shift
status=0
timeout "$limit_seconds" vvp -n "$build/wcu_scan.vvp" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ $status -eq 124 ]; then
  fail "vvp timed out after $limit_seconds s"
elif [ $status -ne 0 ]; then
  fail "vvp exited with $status"
fi
if grep -Ev '^SCAN |\$finish called at' "$build/sim.log" | grep -q .; then
  fail "unexpected simulator output, see $build/sim.log"
fi
grep -q '^SCAN PASS' "$build/sim.log" || problems=$((problems + 1))
if [ "$(grep -c '^SCAN chain .*: pass' "$build/sim.log")" -ne $chain_count ]; then
  problems=$((problems + 1))
fi

if [ $problems -ne 0 ]; then
  echo "scan_shift_check: FAIL"
  exit 1
fi
echo "scan_shift_check: PASS"
