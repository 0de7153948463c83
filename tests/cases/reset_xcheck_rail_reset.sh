#!/bin/sh
#------------------------------------------------------------------------------
# reset_xcheck_rail_reset.sh    Bad RTL: channel rail register without reset
#------------------------------------------------------------------------------

# Copies the RTL from $1 to $2 and deletes the reset assignment of the rail
# register in seq_channel.sv, so every rail_sel bit keeps its unknown start.
set -e
source_dir=$1
case_dir=$2

rm -rf "$case_dir"
mkdir -p "$case_dir"
cp "$source_dir"/*.sv "$case_dir"
sed -i "/^ *rail *<= *'0;/d" "$case_dir/seq_channel.sv"

removed=$(diff "$source_dir/seq_channel.sv" "$case_dir/seq_channel.sv" | grep -c '^<' || true)
if [ "$removed" -ne 1 ]; then
    echo "reset_xcheck_rail_reset: expected to delete one line of seq_channel.sv, deleted $removed"
    exit 1
fi
echo "reset_xcheck_rail_reset: rail register of seq_channel has no reset in $case_dir"
