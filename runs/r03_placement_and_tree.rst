r03: placement and clock trees at the frozen outline
====================================================

The RTL of commit fa74984, with the merger's shared update datapath, went
through synthesis, floorplan, the denser power grid, placement and the clock
trees at 941 ps with 8 threads. The flow scripts are those of the commit
that adds this record.

Synthesis gave 78,741 cells (10,534 um2 of cells, 2,443 um2 of macros, 14,065
flip-flops), 12,000 fewer than r02, almost all from the merger. The outline
at 52% is 186.192 x 133.920 um of core in a 190.512 x 138.240 um die, and is
now fixed for RTL freeze.

.. image:: r03_placement.png
   :width: 600

Placement at SS, placement parasitics::

   clk   worst slack     27.0  total negative slack        0.0
   aclk  worst slack    339.0  total negative slack        0.0
   RVT     61844 cells  76.2%     9695.3 um2
   LVT      4856 cells   6.0%      484.5 um2
   SLVT    14508 cells  17.9%     1579.4 um2

The placement stage's static IR estimate, at 181 mW with the default
switching activity and the macros at their stated powers, fed from the M9
pins, read 1.34% on VDD and 1.43% on VSS with the denser grid (r02's grid
read about 3.2% on this netlist). Sign-off's drop at the workload's power is
still to be run.

The clock-tree stage built both trees from the middle of the south edge, with
the SRAMs' clock pins hung on the register tree, and padded the ``aclk`` root
until the mean arrivals matched::

   clock corner registers     mean      min      max     skew  macros  macro off
   clk   slow       12502    379.4    327.8    427.4     99.6       7   +16..+45
   aclk  slow        1563    281.0    264.2    294.5     30.3       0          -
   Mean arrival of clk minus aclk at slow: 98.3 ps      (before padding)
   Mean arrival of clk minus aclk at slow: 1.0 ps       (after padding)
   Mean arrival of clk minus aclk at fast: 3.9 ps

After repair with the SDC read again on the built tree, both corners loaded::

   Timing after the tree: slow  setup WNS     11.1 ps TNS 0.0 ps   hold WNS 12.2 ps TNS 0.0 ps
   Timing after the tree: fast  setup WNS    238.6 ps TNS 0.0 ps   hold WNS  2.9 ps TNS 0.0 ps

The worst ``clk`` path still runs in the merger, from ``upd_new`` into an
entry's ``sum_pk`` register, with 11 ps to spare. Design area after the tree
is 14,860 um2 (60% of the core) in 82,944 placed instances.

The ``clk`` tree's skew at SS, 99.6 ps across 12,502 registers, is large; the
port registers must also lie within 30 ps of the mean
arrival for sign-off's port check, which is still to be run. Routing,
extraction and every sign-off check after the tree are still to be run on
this database.
