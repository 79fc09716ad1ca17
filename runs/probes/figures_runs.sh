#!/bin/sh
# Runs the probe built by figures.sh: short-message rates, credit loss behind a slow message, ring, snoop and reset timings
set -e
probe=${BUILD:-build}/probe_figures_${BANKS:-2}
logs=$probe/logs
mkdir -p $logs

# mean lengths within 10 bytes, 16 seeds, at 1.125 and 1.25 GHz
for seed in $(seq 1 16); do
  for mean in 160 176 192 200 208; do echo "$seed 0.8888 $mean"; done
  for mean in 128 144 152 160; do echo "$seed 0.8 $mean"; done
done | xargs -P 4 -L 1 sh -c "\
  $probe/obj/probe +verilator+seed+\$0 +period_ns=\$1 +max_errors=1000 +test=workload +probe=rate +mean=\$2 \
  > $logs/rate_\$1_\$2_\$0.log 2>&1 || true"

# fixed lengths, one port or four
for seed in 1 2; do for period in 0.8888 0.8; do for mean in 96 128 160; do for ports in 1 4; do
  echo "$seed $period $mean $ports"
done; done; done; done | xargs -P 4 -L 1 sh -c \
  "$probe/obj/probe +verilator+seed+\$0 +period_ns=\$1 +max_errors=1000 +test=workload +probe=rate +mean=\$2 +spread=0 \
  +ports=\$3 > $logs/fixed_\$1_\$2_\$3_\$0.log 2>&1 || true"

# A on port 0 held before its last flit, B on port 1 granted next on its queue
for seed in 1 2; do for pause in $(seq 0 5 120) 200; do echo "$seed 0.8888 8 1024 64 $pause"; done; done > $logs/stall.list
for pause in 60 80 100 150; do for seed in 1 2; do echo "$seed 0.8 8 1024 64 $pause"; done; done >> $logs/stall.list
for b in 400 512 700; do for pause in 100 200; do
  echo "1 0.8888 8 1024 $b $pause"; echo "1 0.8888 0 1032 $b $pause"
done; done >> $logs/stall.list
for pause in 100 200; do echo "1 0.8888 8 40 512 $pause"; done >> $logs/stall.list
xargs -P 4 -L 1 sh -c "$probe/obj/probe +verilator+seed+\$0 +period_ns=\$1 +max_errors=1000 +test=workload +probe=stall \
  +offset=\$2 +a=\$3 +b=\$4 +pause_ns=\$5 > $logs/stall_\$1_\$2_\$3_\$4_\$5_\$0.log 2>&1 || true" < $logs/stall.list

# the locked testbench's own runs, watched by the passive monitors
for seed in $(seq 1 8); do echo "rx_reset $seed 0.8888"; echo "reset_min $seed 0.8888"; done > $logs/tests.list
for test in ring snoops core_reset snoop_flood workload; do echo "$test 1 0.8888"; echo "$test 1 0.8"; done >> $logs/tests.list
xargs -P 4 -L 1 sh -c "$probe/obj/probe +verilator+seed+\$1 +period_ns=\$2 +test=\$0 +probe=none \
  > $logs/test_\$0_\$2_\$1.log 2>&1 || true" < $logs/tests.list

grep -h '^PROBE rate' $logs/rate_*.log | sort -k10,10 -k4n -k12n
grep -h '^PROBE rate' $logs/fixed_*.log | sort -k10,10 -k4n -k8n
grep -h '^PROBE stall' $logs/stall_*.log | sort -k12,12 -k4n -k6n -k8n -k10n
for log in $logs/test_*.log; do echo "$log"; grep -h -E '^BENCH|link ready rose|^PROBE (ring commands|copies|east|snoop)|^PROBE ring node 0 addr 0(10|14|40)' $log; done
