include = ["signoff/psync32.limits.toml", "signoff/psync.common.toml"]
design = "build/psync32/design.json"
patience = 4

# release 1.2's sources at 32 lanes (scripts/clip_sources.sh 32) on the
# derivative's own outline, with its own timing ECO
[files]
synth = "build/psync32/flow/results/ihp-sg13g2/psync/psync32/1_2_yosys.v"
odb = "build/psync32/flow/results/ihp-sg13g2/psync/clock/6_final.odb"
gds = "build/psync32/flow/results/ihp-sg13g2/psync/clock/6_final.gds"
