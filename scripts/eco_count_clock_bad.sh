#!/usr/bin/env bash
# ======================================================================
# eco_count_clock_bad.sh  ECO count on a copy with its clock touched
# ======================================================================
# Strips the wiring of one clock net, swaps one clock buffer to its
# SLVT twin and moves one flop by a site in a copy of a database. The
# instance count stays far under 3%, so only the clock comparison may
# fail, and it must name each net that was touched.
set -euo pipefail

base=$(realpath "${1:?usage: eco_count_clock_bad.sh BASE_ODB}")
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
bad=$root/build/ci/bad_eco_clock.odb
mkdir -p "$(dirname "$bad")"

cat > "$root/build/ci/break_eco_clock.tcl" <<TCL
read_db $base
set db [ord::get_db]
set block [ord::get_db_block]
set touched {}

foreach net [\$block getNets] {
    if {[\$net getSigType] eq "CLOCK" && [\$net getWire] ne "NULL"} {
        odb::dbWire_destroy [\$net getWire]
        lappend touched [\$net getName]
        break
    }
}

foreach inst [\$block getInsts] {
    set name [[\$inst getMaster] getName]
    set input [\$inst findITerm A]
    set output [\$inst findITerm Y]
    if {![string match BUF* \$name] || \$input eq "NULL" || \$output eq "NULL"
        || [\$input getNet] eq "NULL" || [\$output getNet] eq "NULL"
        || [[\$output getNet] getSigType] ne "CLOCK"
        || [[\$input getNet] getName] in \$touched || [[\$output getNet] getName] in \$touched
        || ![regsub {_ASAP7_75t_L\$} \$name {_ASAP7_75t_SL} twin] || [\$db findMaster \$twin] eq "NULL"} {
        continue
    }
    \$inst swapMaster [\$db findMaster \$twin]
    lappend touched [[\$input getNet] getName] [[\$output getNet] getName]
    break
}

foreach inst [\$block getInsts] {
    set clock [\$inst findITerm CLK]
    if {![[\$inst getMaster] isSequential] || \$clock eq "NULL" || [\$clock getNet] eq "NULL"
        || [[\$clock getNet] getName] in \$touched} {
        continue
    }
    lassign [\$inst getLocation] x y
    \$inst setLocation [expr {\$x + 54}] \$y
    lappend touched [[\$clock getNet] getName]
    break
}

puts "touched: \$touched"
write_db $bad
TCL
touched=$(openroad -exit -no_init "$root/build/ci/break_eco_clock.tcl" | sed -n 's/^touched: //p')
read -r -a nets <<<"$touched"
if [[ ${#nets[@]} -ne 4 ]]; then
    echo "eco_count_clock_bad: the copy was not edited as planned (touched: $touched)"
    exit 1
fi

status=0
output=$(BASE=$base ECO=$bad openroad -exit -no_init "$root/scripts/eco_count.tcl") || status=$?
echo "$output"
for net in "${nets[@]}"; do
    if ! grep -Fq "clock   $net " <<<"$output"; then
        echo "eco_count_clock_bad: $net was touched but not reported"
        exit 1
    fi
done
if ! grep -q "^PASS  eco_changed" <<<"$output"; then
    echo "eco_count_clock_bad: the instance count failed, so the clock comparison was not seen alone"
    exit 1
fi
if [[ $status -eq 0 ]] || ! grep -q "^FAIL  clock_nets" <<<"$output"; then
    echo "eco_count_clock_bad: the clock comparison passed a copy with its clock touched"
    exit 1
fi
