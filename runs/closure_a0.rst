A0 closure
==========

This record follows ``runs/signoff_a0.rst``. It covers the third whole
sign-off, the clock fixes made after it, the closing run, which gave
SIGNOFF PASS for A0 and failed one own check, and the final run on the split
clock buffers, in which A0 passed sign-off and every own check.

Third whole run
---------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
7fafc75, which carries the denser grid of 6a074d0 and the port buffers of
01ffbe2. The layout took 419 s. The run was stopped after 98 minutes, once
the clock fixes below had been found and the closing run was ready to start,
because only one whole sign-off runs at a time. By then 20 checks had passed
and none had failed:

::

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed

DRC and LVS passed on the denser grid, and the electrical check passed with
every port buffered. Setup slack was +57.1 ps at SS and hold slack +1.0 ps
at FF in both modes. The checks clocks, sdc, constrained, exceptions,
routing, ir and goals had not reported. The VDD drop analysis had finished
(1.79% in its log) and the VSS one had not, so IR was not judged in this
run. The own checks did not run.

SRAM clock pins
---------------

The own clock check read the SRAM clock pins 93.3 ps from the register mean
at SS and 65.8 ps at FF on 7942858, against the flow's bound of 60 ps. The
clock-tree stage log showed the cause. The feed rounds left three pins
(bank 0 high, banks 4 and 5) more than 30 ps early, and the delay step in
front of them added one BUFx2 a round for four rounds at about 18 ps each,
so bank 5 low stopped at -95.5 ps. Two pins that came late had no early feed
among those tried and were left late. The drift after the tree was small:
the final figure matched the tree stage's last round within 3 ps.

The delay step now adds as many buffers in one round as the delay seen per
buffer at that pin calls for (up to 12), takes some off where a pin
overshoots, and runs up to six rounds. A pin with no early feed among those
tried takes the latest feed that the fitted delay puts at least 20 ps early,
reaching up to 300 um. On the placement of 7fafc75 the pins then landed
within 27.2 ps of the mean at SS and 11.9 ps at FF (flow extraction, tree
stage run on its own).

The bound is now derived in the floorplan document from ``make sram-paths``
on the closing run. Setup and hold out of the macros would absorb about
180 ps at zero offset, and hold into them is repaired at a cost that grows
with a late offset, so the flow's 60 ps stays.

Clock-net slew
--------------

The specification holds clock nets to 90 ps in both steppings. Sign-off's A0
slew check applies 120 ps to every pin, and the own check read only the
registers' and SRAMs' clock pins, so neither saw that on 7942858 the input
pins of the buffers below the largest clock gates read up to 98 ps with
sign-off's SS extraction. The B0 count had listed them among its ten slew
nets. The own check now reads every pin on a clock net, on sign-off's
parasitics.

Each gated branch starts at an ICGx2 whose output net, or the first buffer's,
spans about 95 x 130 um to six BUFx12 inputs. The wire dominates. These
changes were tried, each with the tree stage, routing and the final
extraction of the 7fafc75 placement:

.. list-table::
   :header-rows: 1

   * - Change
     - Worst clock-net slew at SS (ps)
     - Other effect
     - Kept
   * - None (7942858, sign-off's extraction)
     - 98.1
     -
     -
   * - Upsize drivers over 78 ps on global routes (ICGx5, BUFx24 at most)
     - 85.3
     - setup WNS 29 ps
     - yes
   * - and split every net that the largest buffer can't drive
     - 86.5
     - skew 120.6 ps, registers 81.5 ps from the mean (limit 53.6)
     - no
   * - Tree buffers at most 60 um apart
     - not routed
     - setup -91 ps and 11,361 hold buffers after the tree
     - no
   * - Double width and spacing on the nets above the registers
     - 86.9
     - none on the gated top nets (84.9 ps)
     - no
   * - Nets above the registers on M6 and M7, SRAM buffers spread along the feed
     - 132.8 at an SRAM buffer input
     - gated top nets 90.0 ps
     - no
   * - Nets above the registers on M6 and M7, SRAM buffers at 0.7 of the way
     - 114.5 at a delay buffer input
     - clock gate inputs at 104.5 ps
     - no
   * - Upsizing, SRAM buffers halfway (closing run)
     - 86.7
     - setup WNS 61.5 ps, skew 43.1 ps
     - yes
   * - and split only nets that feed tree buffers and clock gates
     - 80.6
     - skew 102.9 ps, registers 74.2 ps from the mean
     - no
   * - and split only those over 84 ps, into BUFx24 a third of the way out
     - 81.1
     - registers 50.6 ps from the mean (limit 53.6), setup WNS 26.1 ps
     - no
   * - Upsizing, then a copy of each BUFx24 on the same input, the loads in
       two groups, copies at their groups' middles, nets of any fanout
     - not routed
     - setup WNS -64.9 ps after the tree: nets of two loads were split down
       to the root, and latency rose by 100 ps
     - no
   * - the same, nets of four loads or more, copies at their groups' middles
     - 113.8 at a copy's input
     - registers 68.9 ps from the mean, SRAM offset 71.8 ps
     - no
   * - the same, copies half the way to their groups' middles; SRAM buffers
       at BUFx24 moved halfway to their pins (f585ead)
     - 78.8
     - registers 41.1 ps from the mean, SRAM offset 44.2 ps, setup WNS
       70.9 ps, hold WNS 4.2 ps at FF
     - yes

Every figure but the first is the flow's own extraction with the kit's via
resistance, from the tree stage, routing and the final stage, run on the
placement of 7fafc75 up to the row of the closing run and on the closing
run's placement (8656aa1) after it.

The flow's own extraction left the vias out, because the technology LEF has
no cut resistance. With the kit's via resistance (the values of its wire
estimates) it reads the clock nets of 7fafc75 within 2% of sign-off's SS
extraction (96.1 against 98.1 ps, 93.1 against 92.5 ps). The final stage and
the B0 ECO now set it before extracting.

The closing configuration read 86.7 ps on the flow's extraction, but
sign-off's extraction put the input of one buffer below the largest gated
branch at 92.5 ps (see below). The 2% agreement held on 7fafc75's tree and
not on this one, so the flow's margin of 12 ps under the limit is not enough
for that net. Splitting such nets brings the slew under 81 ps, but the extra
stage then skews the branch against the rest of the tree by 50 to 80 ps.
Nine splits with large buffers close to the driver, run after the closing
run had started, brought the worst pin to 81.1 ps but left only 3 ps of the
skew bound and 26 ps of setup.

Copying the driver instead of adding a stage keeps the branch's stages: the
two drivers share the input and each drives the nearer half of the loads.
Where the copies stood at their groups' middles, the long wire moved to their
common input (113.8 ps there) and the branches came 70 ps early. Half the way
out, the worst clock-net pin read 78.8 ps on the flow's extraction, the split
branches came about 30 ps earlier than before (registers' spread 41.1 ps
against 20.4 ps), and setup gained 9 ps. That configuration is the flow's
since f585ead.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
8656aa1. Its layout was built by ``make gds views`` in the same checkout
while the third run finished (10 minutes 49 s at eight threads: tree
338 s, routing 65 s), so the layout step of ``make signoff`` found it up to
date. ``signoff run`` took 6,599 s at four jobs and ended:

::

   SIGNOFF PASS thrymr_mxd: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The own checks that followed:

::

   signoff: xcheck PASS
   signoff: scan-shift PASS (16 chains shifted through build/flow/final.v)
   signoff: check-floorplan PASS
   signoff: own-checks FAIL
   FAIL clock nets slow slew: largest slew 92.5 ps on 23206 clock net pins, limit 90.0

The failing pin is ``clkbuf_3_5__f__025735_/A``, on the top net of the
largest gated branch. At FF the same check read 84.0 ps. Every other own
target passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / shift SS
     - +75.3 / +678.1 ps
   * - Hold slack, func FF / shift FF
     - +0.6 / +0.6 ps
   * - Port skew, clk at SS
     - 19.0 ps (limit 53.6)
   * - Clock skew at SS, registers from the mean
     - 39.5 ps, 20.4 ps (limit 53.6)
   * - SRAM clock pins from the register mean, SS / FF
     - 26.1 / 15.9 ps (bound 60)
   * - Largest clock pin slew, registers and SRAMs, SS
     - 89.9 ps (limit 90)
   * - Largest slew on any clock-net pin, SS / FF
     - 92.5 / 84.0 ps (limit 90)
   * - Static IR drop, VDD / VSS
     - 1.80% / 2.01% (limit 2.5%), worst at bank 4 high
   * - Power at the workload
     - 195.8 mW, 155.7 mW of it in the macros (estimate)
   * - DRC beyond a stock block's, router violations
     - 0, 0
   * - Hold buffers, SLVT share
     - 4.98% of cell area, 0.002% of cells
   * - Placed cells, cell area, routed utilization
     - 115,672, 17,654 um2, 47.4%
   * - Mutants, all / control
     - 96.7% / 95%
   * - Coverage, lines / branches
     - 99.8% / 98.9%

Paths through the SRAMs rest on their typical-only views, so slack and
power are estimates.

Worst paths
~~~~~~~~~~~

From sign-off's timing reports of the closing run, shortened by
``scripts/path_excerpts.py``. Shift mode's setup runs at 10 ns and its worst
path is the reset synchronizer's output to the AHB slave's IN_RESET
synchronizer, under its one-period bound.

::

   setup func SS: slack 75.3 ps (clk)
     from snot_valid (input port clocked by clk)
     to   u_ingress.snot_ready$_DFF_P_
     16 stages from 884.6 to 1281.6 ps; largest:
         46.7 ps  _112584_/Y (OA332x1_ASAP7_75t_L)
         43.8 ps  _112906_/SN (FAx1_ASAP7_75t_L)
         37.5 ps  _112844_/Y (AO221x1_ASAP7_75t_L)
   hold func FF: slack 0.6 ps (clk)
     from l2_rsp_data[511] (input port clocked by clk)
     to   u_lsu.rsp_data[511]$_DFF_P_
     4 stages from 228.6 to 276.7 ps; largest:
         25.8 ps  rebuffer31347/Y (BUFx4_ASAP7_75t_R)
         17.8 ps  rebuffer31346/Y (BUFx3_ASAP7_75t_R)
          4.4 ps  l2_rsp_data[511] (in)
   setup shift SS: slack 678.1 ps (path delay)
     from u_reset_sync.release_n[1]$_DFF_PN0_
     to   u_ahb_regs.u_in_reset_sync.stage$_DFF_P_
     12 stages from 0.0 to 362.8 ps; largest:
         68.1 ps  u_reset_sync.release_n[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         42.3 ps  rebuffer50818/Y (BUFx3_ASAP7_75t_L)
         40.8 ps  rebuffer28926/Y (BUFx3_ASAP7_75t_L)
   hold shift FF: slack 0.6 ps (clk)
     from l2_rsp_data[511] (input port clocked by clk)
     to   u_lsu.rsp_data[511]$_DFF_P_
     4 stages from 228.6 to 276.7 ps; largest:
         25.8 ps  rebuffer31347/Y (BUFx4_ASAP7_75t_R)
         17.8 ps  rebuffer31346/Y (BUFx3_ASAP7_75t_R)
          4.4 ps  l2_rsp_data[511] (in)

Setup at SS is set by the dispatch and notice inputs: ``snot_valid`` enters
with 480 ps of its budget spent and passes 16 stages of the ingress logic to
``snot_ready``. Hold at FF is set by the L2 response inputs, which the
constraints give a minimum input delay of 0 ps: the path from
``l2_rsp_data[511]`` to its register is two repair buffers long, and B0's
extra 5 ps of uncertainty turns it and its neighbours into the misses that
the ECO mends.

Final run
---------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
2b85421, which carries the split clock buffers of f585ead. Its layout took
569 s at eight threads, and gave the same final.def as the development run
of the split on the closing run's placement, so sign-off's extraction of
that run had already read the worst clock-net pin at 80.9 ps before this run
reached it. ``signoff run`` took 6,480 s at four jobs and ended:

::

   SIGNOFF PASS thrymr_mxd: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The own checks that followed all passed:

::

   signoff: xcheck PASS
   signoff: scan-shift PASS (16 chains shifted through build/flow/final.v)
   signoff: check-floorplan PASS
   signoff: own-checks PASS
   PASS clock nets slow slew: largest slew 80.9 ps on 23222 clock net pins, limit 90.0
   PASS clock nets fast slew: largest slew 78.3 ps on 23222 clock net pins, limit 90.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run (8656aa1)
     - Final run (2b85421)
   * - Setup slack, func SS / shift SS
     - +75.3 / +678.1 ps
     - +80.1 / +664.2 ps
   * - Hold slack, func FF / shift FF
     - +0.6 / +0.6 ps
     - +0.8 / +0.8 ps
   * - Largest data-net slew at SS (A0 limit 120 ps)
     - 96.2 ps
     - 109.3 ps (``rebuffer1913/A``)
   * - Port skew, clk at SS
     - 19.0 ps
     - 38.7 ps (limit 53.6)
   * - Clock skew at SS, registers from the mean
     - 39.5 ps, 20.4 ps
     - 70.0 ps, 38.8 ps (limit 53.6)
   * - SRAM clock pins from the register mean, SS / FF
     - 26.1 / 15.9 ps
     - 41.2 / 19.6 ps (bound 60)
   * - Largest clock pin slew, registers and SRAMs, SS
     - 89.9 ps
     - 71.9 ps (limit 90)
   * - Largest slew on any clock-net pin, SS / FF
     - 92.5 / 84.0 ps
     - 80.9 / 78.3 ps (limit 90)
   * - Static IR drop, VDD / VSS
     - 1.80% / 2.01%
     - 1.80% / 2.01% (limit 2.5%)
   * - Power at the workload (estimate)
     - 195.8 mW
     - 195.6 mW, 155.7 mW of it in the macros
   * - DRC beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - Hold buffers, SLVT share
     - 4.98%, 0.002%
     - 4.79% of cell area, 0.003% of cells
   * - Placed cells, cell area, routed utilization
     - 115,672, 17,654 um2, 47.4%
     - 115,944, 17,579 um2, 47.3%
   * - Mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%

The split gated branches now arrive earlier than the rest of the tree, which
doubled the port skew (the earliest port register, ``u_ingress.done_seq[1]``,
sits on one of them) and the registers' spread, both still within 53.6 ps.
Paths through the SRAMs rest on their typical-only views, so slack and power
are estimates.

Worst paths of the final run, from sign-off's timing reports shortened by
``scripts/path_excerpts.py``:

::

   setup func SS: slack 80.1 ps (clk)
     from u_lsu.op_seq[1]$_DFFE_PP_
     to   u_order_window.entry_older[0]$_DFFE_PP_
     23 stages from 356.5 to 1272.8 ps; largest:
         88.0 ps  u_lsu.op_seq[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         65.4 ps  _105473_/Y (AO332x1_ASAP7_75t_R)
         60.4 ps  _105492_/Y (OA332x1_ASAP7_75t_R)
   hold func FF: slack 0.8 ps (clk)
     from l2_rsp_data[72] (input port clocked by clk)
     to   u_lsu.rsp_data[72]$_DFF_P_
     4 stages from 223.4 to 264.1 ps; largest:
         18.4 ps  rebuffer1149/Y (BUFx4_ASAP7_75t_R)
         16.6 ps  hold77071/Y (BUFx4_ASAP7_75t_R)
          5.6 ps  l2_rsp_data[72] (in)
   setup shift SS: slack 664.2 ps (path delay)
     from u_reset_sync.release_n[1]$_DFF_PN0_
     to   u_ahb_regs.u_in_reset_sync.stage$_DFF_P_
     12 stages from 0.0 to 376.1 ps; largest:
         55.4 ps  u_reset_sync.release_n[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
         45.7 ps  rebuffer28926/Y (BUFx6f_ASAP7_75t_R)
         45.6 ps  rebuffer28919/Y (BUFx5_ASAP7_75t_L)
   hold shift FF: slack 0.8 ps (clk)
     from l2_rsp_data[72] (input port clocked by clk)
     to   u_lsu.rsp_data[72]$_DFF_P_
     4 stages from 223.4 to 264.1 ps; largest:
         18.4 ps  rebuffer1149/Y (BUFx4_ASAP7_75t_R)
         16.6 ps  hold77071/Y (BUFx4_ASAP7_75t_R)
          5.6 ps  l2_rsp_data[72] (in)

The worst setup path now runs from the load-store unit's operation sequence
to the order window's age matrix, 23 stages. The path from ``snot_valid`` to
``u_ingress.snot_ready`` that set it in the closing run now has +98.5 ps.
Hold is still set by the L2 response inputs.


Release bars
------------

``signoff run signoff/thrymr_mxd.toml -j 4 --release`` ran in the final
run's checkout of 2b85421, on its layout and on the figures it had written
to ``runs/signoff.csv`` (committed unchanged in 6dd6e0e), with its own
output folder. It took 6,697 s and ended:

::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS thrymr_mxd: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every recorded figure was repeated exactly. B0's run with ``--release``
passed too (``runs/eco_b0.rst``, section Release bars).
