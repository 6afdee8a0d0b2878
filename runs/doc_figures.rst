Document figures
================

Two kinds of figure in the specification and the design review come from the
runs below: the bias of the gather on a uniform field, and the cycles a
particle that the array gives for a packet size at 4, 3 and 2 lanes. Both
scripts are in ``scripts/`` and were run on 3 cores.

Gather bias
-----------

``scripts/gather_bias.py`` builds ``scripts/gather_bias.c`` with ``gcc -O2``
(GCC 12.4) and sums the 64 point weights of the specification's formula for
every Fz from 0 to 65535 at each pair (Fx, Fy). A uniform field reads that sum
over 65536 of its value. The pairs are 131,072 drawn at random (seed 1) and 9
chosen ones: the ends and the middle of the range, and pairs at or near the
lowest and highest sums found so far, 131,081 in all. The run was from commit
56d7034::

   python3 scripts/gather_bias.py        # --pairs 131072 --seed 1 --jobs 3

It took 1 min 24 s of wall time. The program first gave the same sum as the
reference model at six points, where the model gathers Ex from a tile whose
every stored value is 1:

.. list-table::
   :header-rows: 1

   * - (Fx, Fy, Fz)
     - Program
     - Model
   * - (0, 0, 0)
     - 65,522
     - 65,522
   * - (65535, 65535, 65535)
     - 65,522
     - 65,522
   * - (32768, 32768, 32768)
     - 65,504
     - 65,504
   * - (27885, 37651, 26275)
     - 65,481
     - 65,481
   * - (65472, 63708, 46)
     - 65,524
     - 65,524
   * - (1234, 54321, 40000)
     - 65,510
     - 65,510

It then printed::

   PAIR (0, 0) low 65507 at Fz 5955, high 65524 at Fz 512
   PAIR (32768, 32768) low 65484 at Fz 27097, high 65516 at Fz 1567
   PAIR (65535, 65535) low 65507 at Fz 5955, high 65524 at Fz 512
   PAIR (32773, 27953) low 65483 at Fz 25155, high 65509 at Fz 62509
   PAIR (27953, 32773) low 65483 at Fz 25155, high 65509 at Fz 62509
   PAIR (65472, 63708) low 65508 at Fz 51120, high 65524 at Fz 46
   PAIR (63708, 65472) low 65508 at Fz 51120, high 65524 at Fz 46
   PAIR (27885, 37651) low 65481 at Fz 26275, high 65508 at Fz 340
   PAIR (2653, 63824) low 65509 at Fz 9001, high 65525 at Fz 2120
   GATHER BIAS 131072 random pairs (seed 1) and 9 chosen, every Fz, 83 s
   lowest sum 65481 of 65536 (0.99916, -55) at Fx 27885 Fy 37651 Fz 26275
   highest sum 65525 of 65536 (0.99983, -11) at Fx 2653 Fy 63824 Fz 2120

A uniform field therefore reads between 0.99916 and 0.99983 of its value, up
to 55/65536 low. Both ends come from the last two chosen pairs. With the
first seven chosen pairs alone (the script at commit a822302) the run gave
65,482 to 65,524, the low end at (38759, 18535, 32302) of the sample. The
range is that of the pairs run, not of all 2^32 pairs, and the rounding of
the conversion to FP32 is not in it.

Packet size
-----------

``scripts/packet_sweep.py`` makes two workload cases for each packet size
*N*, with one tile a packet and 16 and 32 packets of *N* particles (model
seed 700 + *N*, first tile 100). The 16-packet case is the start of the
32-packet one. For each lane count it copies ``push_lane`` with that
``MAC_LANES`` default into its build folder, builds the top bench with the
other RTL of the design description in Verilator 5.046, and runs
``+test=workload +period_ns=1.25`` on every case. Both streams then run at
full rate and every result is taken at once. The difference between the two
cases' windows (first particle beat to last result) over the 16 *N* particles
between them gives the steady-state cycles a particle of the array, and over
the fewest of those particles that one partition returned it gives the
slowest partition's figure. The run was from commit a822302::

   python3 scripts/packet_sweep.py       # --lanes 4 3 2 --sizes 8-64 --packets 16 32 --jobs 3

It took 13 min 46 s of wall time (three builds of about one minute, 114
cases, 342 runs), and every run ended in BENCH PASS. It printed::

   cycles a particle, array / slowest partition
   size          4 lanes          3 lanes          2 lanes
      8   33.375 / 267.0   34.000 / 272.0   34.000 / 272.0
      9   29.660 / 266.9   39.188 / 352.7   39.188 / 352.7
     10   26.700 / 267.0   35.700 / 285.6   35.700 / 285.6
     11   24.256 / 203.3   32.455 / 357.0   32.455 / 357.0
     12   22.250 / 267.0   30.000 / 240.0   30.000 / 240.0
     13   20.538 / 178.0   28.188 / 279.2   28.188 / 279.2
     14   19.089 / 178.2   26.518 / 212.1   26.518 / 212.1
     15   17.913 / 148.2   25.321 / 209.6   25.321 / 209.6
     16   17.031 / 136.2   24.000 / 192.0   24.000 / 192.0
     17   17.982 / 152.8   31.489 / 267.7   31.489 / 267.7
     18   17.083 / 153.8   29.944 / 239.6   29.944 / 239.6
     19   16.316 / 155.0   28.632 / 272.0   28.632 / 272.0
     20   15.600 / 156.0   27.300 / 218.4   27.300 / 218.4
     21   14.938 / 135.6   26.699 / 218.8   26.699 / 218.8
     22   14.341 / 126.2   25.602 / 204.8   25.602 / 204.8
     23   13.826 / 159.0   24.861 / 203.3   24.861 / 203.3
     24   13.375 / 107.0   24.000 / 192.0   24.000 / 192.0
     25   15.133 / 126.1   29.093 / 242.4   29.093 / 242.4
     26   14.692 / 117.5   28.115 / 224.9   28.115 / 224.9
     27   14.333 / 129.0   27.259 / 245.3   27.259 / 245.3
     28   13.893 / 111.1   26.357 / 210.9   26.357 / 210.9
     29   13.614 / 119.2   25.955 / 211.3   25.955 / 211.3
     30   13.290 / 106.3   25.175 / 201.4   25.175 / 201.4
     31   13.032 / 134.7   24.639 / 200.3   24.639 / 200.3
     32   12.812 / 102.5   24.000 / 192.0   24.000 / 192.0
     33   14.403 / 118.8   27.858 / 229.8   27.858 / 229.8
     34   14.088 / 112.7   27.147 / 217.2   27.147 / 217.2
     35   13.829 / 121.0   26.514 / 232.0   26.514 / 232.0
     36   13.500 / 108.0   25.833 / 206.7   25.833 / 206.7
     37   13.292 / 114.0   25.532 / 207.1   25.532 / 207.1
     38   13.044 / 104.4   24.928 / 199.4   24.928 / 199.4
     39   12.846 / 125.2   24.508 / 198.6   24.508 / 198.6
     40   12.675 / 101.4   24.000 / 192.0   24.000 / 192.0
     41   13.959 / 114.5   27.105 / 222.3   27.105 / 222.3
     42   13.714 / 109.7   26.548 / 212.4   26.548 / 212.4
     43   13.512 / 116.2   26.047 / 224.0   26.047 / 224.0
     44   13.250 / 106.0   25.500 / 204.0   25.500 / 204.0
     45   13.085 / 110.8   25.260 / 204.3   25.260 / 204.3
     46   12.885 / 103.1   24.766 / 198.1   24.766 / 198.1
     47   12.723 / 119.6   24.422 / 197.5   24.422 / 197.5
     48   12.583 / 100.7   24.000 / 192.0   24.000 / 192.0
     49   13.659 / 111.6   26.598 / 217.2   26.598 / 217.2
     50   13.460 / 107.7   26.140 / 209.1   26.140 / 209.1
     51   13.294 / 113.0   25.725 / 218.7   25.725 / 218.7
     52   13.077 / 104.6   25.269 / 202.2   25.269 / 202.2
     53   12.940 / 108.6   25.070 / 202.5   25.070 / 202.5
     54   12.772 / 102.2   24.653 / 197.2   24.653 / 197.2
     55   12.636 / 115.8   24.360 / 196.7   24.360 / 196.7
     56   12.518 / 100.1   24.000 / 192.0   24.000 / 192.0
     57   13.444 / 109.5   26.234 / 213.6   26.234 / 213.6
     58   13.276 / 106.2   25.845 / 206.8   25.845 / 206.8
     59   13.136 / 110.7   25.492 / 214.9   25.492 / 214.9
     60   12.950 / 103.6   25.100 / 200.8   25.100 / 200.8
     61   12.833 / 107.1   24.929 / 201.1   24.929 / 201.1
     62   12.689 / 101.5   24.569 / 196.5   24.569 / 196.5
     63   12.571 / 113.1   24.314 / 196.1   24.314 / 196.1
     64   12.469 /  99.8   24.000 / 192.0   24.000 / 192.0

At 4 lanes the array is within the full rate of 16 cycles a particle at
every size from 20, and above it at every size below 20 (16.316 at 19,
17.083 at 18, 17.031 at 16). At 2 and 3 lanes every figure is the same. The
array gives exactly 24.000 at every multiple of 8 from 16 and more at every
other size, 34.000 at 8. At 2 lanes it stays within 32 cycles a particle at
every size from 12 to 64 (30.000 at 12, the largest 31.489 at 17), and not
at 11 (32.455) or below.

The round-robin gives the partitions unequal shares of a packet that is not
a multiple of 8. The least-used partition's figure is then above eight times
the array's. At 2 lanes it is above 256 at 13, 17 and 19 (279.2, 267.7 and
272.0), and at 4 lanes above 128 at 20, 21, 23, 27 and 31 (156.0, 135.6,
159.0, 129.0 and 134.7). The sign-off's partition figure is of this kind,
taken over its whole workload case.

Not covered: packets of fewer than 8 or more than 64 particles, cases that
mix packet sizes, streams with gaps or result backpressure, seeds other than
1, and the netlists. The figures are steady-state ones and leave out the
fill and the drain of a case.
