#!/bin/sh
# Runs the probe built by figures.sh: short-message rates, credit loss behind a slow message, ring, snoop and reset
# timings, each port on a queue of its own, and counter reads cut by a core reset. Arguments name the parts to run
# (rates stall tests own counter_reset); none runs them all.
set -e
parts=${*:-rates stall tests own counter_reset}
has() { case " $parts " in *" $1 "*) return 0;; esac; return 1; }
probe=${BUILD:-build}/probe_figures_${BANKS:-2}
logs=$probe/logs
mkdir -p $logs

if has rates; then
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

grep -h '^PROBE rate' $logs/rate_*.log | sort -k10,10 -k4n -k12n
grep -h '^PROBE rate' $logs/fixed_*.log | sort -k10,10 -k4n -k8n
fi

if has stall; then
# A on port 0 held before its last flit, B on port 1 granted next on its queue
for seed in 1 2; do for pause in $(seq 0 5 120) 200; do echo "$seed 0.8888 8 1024 64 $pause"; done; done > $logs/stall.list
for pause in 60 80 100 150; do for seed in 1 2; do echo "$seed 0.8 8 1024 64 $pause"; done; done >> $logs/stall.list
for b in 400 512 700; do for pause in 100 200; do
  echo "1 0.8888 8 1024 $b $pause"; echo "1 0.8888 0 1032 $b $pause"
done; done >> $logs/stall.list
for pause in 100 200; do echo "1 0.8888 8 40 512 $pause"; done >> $logs/stall.list
xargs -P 4 -L 1 sh -c "$probe/obj/probe +verilator+seed+\$0 +period_ns=\$1 +max_errors=1000 +test=workload +probe=stall \
  +offset=\$2 +a=\$3 +b=\$4 +pause_ns=\$5 > $logs/stall_\$1_\$2_\$3_\$4_\$5_\$0.log 2>&1 || true" < $logs/stall.list

grep -h '^PROBE stall' $logs/stall_*.log | sort -k12,12 -k4n -k6n -k8n -k10n
fi

if has tests; then
# the locked testbench's own runs, watched by the passive monitors
for seed in $(seq 1 8); do echo "rx_reset $seed 0.8888"; echo "reset_min $seed 0.8888"; done > $logs/tests.list
for test in ring snoops core_reset snoop_flood workload; do echo "$test 1 0.8888"; echo "$test 1 0.8"; done >> $logs/tests.list
xargs -P 4 -L 1 sh -c "$probe/obj/probe +verilator+seed+\$1 +period_ns=\$2 +test=\$0 +probe=none \
  > $logs/test_\$0_\$2_\$1.log 2>&1 || true" < $logs/tests.list

for log in $logs/test_*.log; do echo "$log"; grep -h -E '^BENCH|link ready rose|^PROBE (ring commands|copies|east|snoop)|^PROBE ring node 0 addr 0(10|14|40)' $log; done
fi

if has own; then
# 128-byte messages, port N to queue N of size 12, 2,000 core cycles of warm-up and 20,000 counted, 16 seeds, rx clocks
# at the bench's offsets of up to 200 ppm or at exactly 1 GHz
for seed in $(seq 1 16); do for period in 0.8888 0.8; do for ports in 1 4; do for exact in 0 1; do
  echo "$seed $period $ports $exact"
done; done; done; done | xargs -P 4 -L 1 sh -c "\
  $probe/obj/probe +verilator+seed+\$0 +period_ns=\$1 +max_errors=1000 +test=workload +probe=own +mean=128 +ports=\$2 \
  \$(test \$3 = 1 && echo +rx_exact) > $logs/own_\$1_\$2_\$3_\$0.log 2>&1 || true"
grep -h -E '^PROBE (own|overran)' $logs/own_*.log | sort -k8,8 -k6n -k10n -k12n
fi

if has counter_reset; then
# a read of counter 0x04C at node 0, with a core reset from 2 ring cycles before to 5 after, plus 0 to 4.75 ns in steps
# of 250 ps, the edge at which the packet is driven onto ring_in_* (node 0 takes it at the next), 4 seeds, both clocks
for seed in 1 2 3 4; do for period in 0.8888 0.8; do for cycles in -2 -1 0 1 2 3 4 5; do for ps in 0 1250 2500 3750; do
  echo "$seed $period $cycles $ps"
done; done; done; done | xargs -P 4 -L 1 sh -c "\
  $probe/obj/probe +verilator+seed+\$0 +period_ns=\$1 +max_errors=1000 +test=workload +probe=counter_reset \
  +reset_ring_cycles=\$2 +reset_offset_ps=\$3 > $logs/counter_reset_\$1_\$2_\$3_\$0.log 2>&1 || true"
grep -h '^PROBE overran' $logs/counter_reset_*.log || true
grep -h '^PROBE counter_reset' $logs/counter_reset_*.log \
  | sed -E 's/^PROBE counter_reset reset (-?[0-9]+) ring cycles .* passes .\{"([0-9]+) status ([0-9])".*/reset after \1 ring cycles: first pass \2 ring cycles, status \3/' \
  | sort | uniq -c
fi
