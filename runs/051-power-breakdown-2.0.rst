051: where release 2.0's power goes
===================================

Sign-off's power check writes the power of every instance at the sustained
workload to ``power/instances.tsv``. ``flow/power_breakdown.py`` reads that
table from release 2.0's clean ``make signoff`` (run 050, commit
``e0e0c5b``) and sums it by group and by unit. A unit is the first part of
an instance's name. Synthesis flattens the logic, so combinational cells and
clock-tree buffers keep no unit's name and are listed under "(no unit)".

::

   Power breakdown ofp_flow 2.0: 38.60 mW
     memory        21.48   55.7%
     register      11.04   28.6%
     clock          3.84   10.0%
     other          2.24    5.8%
     unit                 total   memory      register      clock        other
     u_tsmem             23.607   21.480 (4)  2.128 (478)   -            0.000 (260)
     (no unit)            6.409   -           0.329 (77)    3.841 (458)  2.239 (25114)
     u_normflow           3.019   -           3.019 (696)   -            -
     u_queue              1.870   -           1.870 (525)   -            -
     u_planefit           1.185   -           1.185 (268)   -            -
     u_outq               1.076   -           1.076 (278)   -            -
     u_cfg                0.690   -           0.690 (161)   -            -
     u_window             0.641   -           0.641 (163)   -            -
     u_mbist              0.099   -           0.099 (23)    -            -

   Power breakdown ofp_top 2.0: 41.81 mW (own logic; with four partitions 196.19 mW)
     memory         0.94    2.3%
     register      28.43   68.0%
     clock         10.44   25.0%
     other          1.99    4.8%
     unit                 total   memory      register      clock        other
     (no unit)           12.419   -           0.051 (12)    10.426 (1212) 1.941 (32434)
     u_router             9.770   -           9.770 (2265)  -            -
     u_flow_arb           6.753   -           6.753 (1849)  -            -
     u_accum              3.872   0.944 (2)   2.929 (607)   -            0.000 (327)
     u_hotpix             3.657   -           3.657 (840)   -            -
     u_slice              1.424   -           1.424 (338)   -            -
     u_regs               1.347   -           1.347 (587)   -            -
     u_stream             1.085   -           1.085 (268)   -            -
     u_ev_in              0.687   -           0.687 (143)   -            -
     u_pwrseq             0.646   -           0.646 (150)   -            -
     (u_ring, isolation and reset synchronizers below 0.1 mW together)

The top's total, 196.19 mW, is its own 41.81 mW and 38.60 mW for each of the
four partitions, which sign-off takes from the partition's own run.

Registers. Every register costs about 4.2 uW whether its data moves or not.
The partition's 79 applied configuration registers, which hold still through
the workload, cost 4.3 uW each, and the 256 stamp capture registers, which
reload an unchanged word in most cycles, 4.6 uW each. Nearly all of a
register's power is its clock pin, so only a gated clock takes it away.

Memories. The four stamp banks draw 5.37 mW each (21.48 mW). In the
workload's activity each bank's enable is high in 61% of the cycles and its
write enable in 9.2%. About 0.21 events a cycle reach a partition (its
``in_valid``), and each takes six reads and one write, 0.32 reads and 0.05
writes a bank and cycle; the clear after reset takes 0.03. The rest, about
0.21 of a cycle, is the scrub's reads. The kit's typical Liberty gives 91.8
pJ for a read, 110.9 pJ for a write and nothing for a disabled cycle, which
puts the scrub at about 7.7 mW of the partition's memory power and the event
reads at about 11.6 mW.

The estimates made beforehand from the sources and the kit's Liberty hold:
memories first, the scrub about 8 mW a partition, reads of words the window
does not use up to 2.9 mW, registers next. The top's own power is its registers (68%) and their clock tree (25%),
most of it in the router's event buffers and the merge's tag queues.

Gate groups by register power in 2.0 (registers' own power, from the same
table):

::

   group                                        registers   mW
   partition input queue entries                      512  1.816
   partition stamp capture registers                  256  1.190
   partition result queue entries                     264  1.013
   partition configuration frame                       80  0.343
   partition applied configuration                     79  0.338
   top clk-side configuration copies                  143  0.612
   top hot-pixel command fields                        29  0.125
   top router event buffers (u_router.g_part)        2112  9.096
   top merge (u_flow_arb, all)                       1849  6.753
   top hot-pixel filter (u_hotpix, all)               840  3.657

What the release changes, and what it leaves for a smaller outline, is in the
design plan, "Power at the sustained workload".
