psync32 trial synthesis
=======================

The derivative's sources are release 1.2's (rtl/ with the patches of eco/,
copied by ``scripts/clip_sources.sh 32``), synthesized by the flow's Yosys
script with ``-D PSYNC_LANES=32`` in the variant psync32 of build/psync32/flow.
The 16-lane figures are those of release 1.2's base in its release pass
(``make synth`` at commit d3e9c73). Counts are read from synth_stat.txt and
include the eight macros; logic excludes buffers, inverters, flops, clock
gates and delay cells.

============================ ========== ========== ==========
figure                       16 lanes   32 lanes   increase
============================ ========== ========== ==========
all cells                    43,637     95,345     +51,708
buffers                      9,241      49,978     +40,737
logic                        26,097     33,944     +7,847
inverters                    3,569      4,962      +1,393
flops                        4,660      6,325      +1,665
clock gates                  60         92         +32
delay cells                  2          36         +34
area, um2                    2,003,112  2,608,129  +605,017
buffers removed at floorplan 9,243      50,014
cells after floorplan        34,394     45,331
design area after floorplan  1,952,180  2,137,247  +185,067
============================ ========== ========== ==========

The buffers are ABC's, mostly on the nets that reach every lane (product
bits, lane clear, step and shadow load, the table word), and the floorplan
step removes them all. The derivative therefore starts with about 45,300
cells, 1,400 a lane more than psync for the second half of the lane array
(about 11,000 cells and 1,665 flops), and the plan's figure of about
55,000 cells after repair stands. The sign-off size limit of psync32 is
110,000 cells.

The 32 clock gates added are one a lane. The delay cells are
sg13g2_dlygate4sd2_1 from ABC's mapping; where they sit was not examined.

The drain OR of the lane array was then written in two levels at 32 lanes
(an OR of each group of eight lanes, then of the four groups). Synthesis of
the sources before and after that change gave the same netlist, byte for
byte (1_2_yosys.v md5 444d83b5 in the candidate variants cand2 and cand3 of
build/psync32/flow), so every figure above holds for both.
