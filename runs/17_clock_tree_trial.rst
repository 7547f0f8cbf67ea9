Run 17: clock tree with 121 gates
=================================

The gated RTL has 121 clock gates, 13 of them release 3.0's. With release
3.0's tree stage, the first layout of it (18a, with the gates of engine
registers behind the engine gate) built the tree with insertion at SS of
325.0 ps at the tree stage, against 281.1 ps for release 3.0 at the same
stage. The builder puts each gate at the leaf level of the tree above it and
a tree of its own below it, and then delays every other register to match
the longest branch, which was the one through the engine gate and a word
gate in a row. It also made 1,081 clock buffers, 552 of them BUFx4 under the
small gates, against 575 in release 3.0.

Three changes came out of that, in the RTL and the tree stage:

* The gates of engine registers are fed ahead of the engine gate and take
  its enable into their own, so no clock passes two gates (plan, section
  Gates of engine registers). Mean insertion at the tree stage fell from
  311.4 to 301.1 ps in the trial below (from 325.0 ps in the flow).
* 64-bit groups have a gate per half, so no gate has more than 42
  registers.
* Gates with up to 100 registers move to the centre of their registers
  before the tree (mean offset 15.2 um before, 0.9 um after). The engine
  gate is left where placement put it: centred, it cost 15 ps of insertion
  in the same trial on release 3.0's placement (296.7 against 281.1 ps).

Trial of tree settings
----------------------

``make cts-trial`` runs the tree stage once for each line of
``flow/cts_trials.txt`` on the placed database and stops after the tree with
its macro clocks and the clk_axi chain, before repair. Each session also
reads the typical corner for the clock power, which OpenSTA counts at the
default activity, every gated clock at the full clock rate, so it ranks the
settings but overstates what the workload sees. The direct option lets a
gate of up to the given number of registers drive them itself (an ICGx5,
left out of the tree and then moved up to its leaf buffer's input). The
table is from the placement of layout 18b (commit fbb4b20):

.. list-table::
   :header-rows: 1

   * - setting
     - direct gates
     - tree buffers
     - insertion at SS (ps)
     - builder skew (ps)
     - leaf slew at SS (ps)
     - clock power at TT (mW)
   * - every gate with a tree, builder's clustering
     - 0
     - 639
     - 301.1
     - 12.1
     - 62.6
     - 7.06
   * - direct up to 40, builder's clustering
     - 107
     - 492
     - 290.1
     - 25.1
     - 91.9
     - 6.67
   * - direct up to 40, clusters of 24, BUFx8
     - 107
     - 563
     - 289.3
     - 29.1
     - 91.3
     - 7.03
   * - direct up to 40, clusters of 30, BUFx12
     - 107
     - 418
     - 287.4
     - 23.4
     - 93.1
     - 7.22
   * - direct up to 40, clusters of 16, BUFx8
     - 107
     - 699
     - 287.4
     - 16.4
     - 91.5
     - 7.83
   * - every gate with a tree, clusters of 16, BUFx8
     - 0
     - 1,274
     - 273.6
     - 11.6
     - 34.7
     - 9.31
   * - every gate with a tree, clusters of 30, BUFx12
     - 0
     - 928
     - 304.9
     - 23.0
     - 37.2
     - 8.87

Each setting was tried for a reason (``flow/cts_trials.txt``). The builder's
own clustering is release 3.0's tree, BUFx8 leaves at about 26 sinks.
Clusters of 30 behind BUFx12 leaves were tried for fewer leaf buffers
switching, clusters of 16 for less skew and shorter leaf wires, and 24 to
make release 3.0's leaf size explicit. The direct option was tried because
a gate that replaces a leaf buffer adds no level.

Direct gates took insertion down by about 11 ps and the tree power by 5%, but
an ICGx5 with 32 to 40 registers gives 92 ps of slew at SS, against 63 ps at
the builder's leaves, which would break sign-off's 60 ps clock-slew limit at
TT. With up to 48 registers the worst was 110 ps (a slot-table entry of 43
registers spread over the iteration control). Clusters of 16 with every gate keeping a tree gave
the least insertion, 273.6 ps, at twice the buffers.

Both candidates went to a routed layout and a sign-off power run at the base
grade:

.. list-table::
   :header-rows: 1

   * - setting
     - insertion at the tree stage (ps)
     - routed flow setup / hold at 800 ps (ps)
     - workload power at 1.0625 GHz (mW)
   * - builder's clustering (18b)
     - 306.3
     - +3.4 / +10.1
     - 38.94
   * - clusters of 16, BUFx8
     - 289.3
     - +11.2 / +4.6
     - 39.92

Clusters of 16 cost 0.98 mW, most of the margin to the 40.6 mW goal at the
base grade and all but 0.7 mW of it at 1.25 GHz by scaling, for 17 ps of
insertion. The builder's own clustering was taken (``clock_tree_args`` is
empty, ``clock_gate_direct_max`` is 0). Insertion at SS on the routed layout
is 284.2 ps by the layout check (release 3.0: 261.8 ps by the same check),
so the plan's bound that it must not grow is missed by 22.4 ps. The cause is
the gates' own delay and their leaf level in every gated branch, which the
builder matches in every other branch. This stays open (README, section
Open items).

Not done: a trial of cluster sizes between 16 and the builder's own, and a
chain order by gate domain, which would take out most of the 1,712 shift
hold buffers (run 18).
