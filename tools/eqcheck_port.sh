#!/usr/bin/env bash
# eqcheck of the partition's netlist after placement, as CI runs it
exec "$(dirname "$0")/eqcheck.sh" rbp_port 3_place
