#!/usr/bin/env bash
# eqcheck of the partition's netlist after global placement, as CI runs it
exec "$(dirname "$0")/eqcheck.sh" rbp_port 3_3_place_gp
