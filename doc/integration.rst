Integration
===========

maumee-brx is one flat hard macro of 2163.84 x 1451.52 um on IHP SG13G2. It
takes samples from the down-converter on its west edge, sends reports to the
link manager's report buffer on its east edge, and has its clocks, resets,
register ring, scan and memory test ports on the south edge. The north edge
has no pins. Signals use Metal1 to Metal5, the block's supply grid ends on
TopMetal1 and TopMetal2 is left to the chip.

The behaviour at the ports is specified in :doc:`interface`, and the
floorplan and grid in :doc:`floorplan`. Figures marked S6 come from run S6,
layout of commit 79ecd9e (final stage), which is release 1.1, and every
figure in the sections below is release 1.1's. Release 1.2 is not signed
off (see the README), so its views are not handed off; its second full run
(S9, commit 2fabf83, final stage) built them, and ``make views`` passed
there with the damaged views rejected:

- virtual clock latencies ``clk_io`` 5.162, 3.262 and 2.224 ns and
  ``ring_clk_io`` 1.606, 1.016 and 0.687 ns at slow, typ and fast (the mean
  register arrival on each corner's SPEF of the views; release 1.1: 2.474,
  1.589 and 1.102 ns for ``clk_io``), with ``clk`` hold spreads of 0.492,
  0.311 and 0.212 ns;
- the hand-off constraints against the flow's, every corner and mode:
  within 0.002 ns;
- the models against the flat netlist at chip level: within 0.005 ns at
  slow, typ and fast (limit 0.020 ns).

Run S10 (commit 3e05958's routed repair on commit 08ff294's tree, final
stage) built them again, and ``make views`` passed with the damaged views
rejected: ``clk_io`` 4.568, 2.879 and 1.959 ns and ``ring_clk_io`` 1.620,
1.025 and 0.691 ns at slow, typ and fast, with ``clk`` register spreads of
0.350, 0.239 and 0.239 ns on the views' SPEF; the hand-off constraints
within the 10 ps bound at every corner and mode, and the models within
0.020 ns of the flat netlist at chip level at every corner.

The views of S9 and S10 must not be used: their pin placer had moved 71
and 85 of the 97 ports away from release 1.1's places. Since commit 354fdfe
the flow places every port at its release 1.1 place, and ``make check-pins``
compares the final layout with them, so the pin tables below hold for
release 1.2 too.

S6 is one
``make signoff`` from a clean checkout of that commit, and its ``make
views`` wrote the views below. S6's databases equal S4's (commit 2de30bc)
up to the routed repair stage, which in S6 also upsized one buffer.
The Status section of the README gives the sign-off state of the layout.

Views
-----

``make views`` writes every view from the final database into
``build/views``. Each corner's SPEF, hand-off constraints and timing model
come from OpenROAD sessions of their own. ``make views`` then times each
model's check values again on the netlist (see Check values), times the
layout with every hand-off SDC file (see Constraints), and checks that the
LEF, the three models and the netlist carry exactly the top's ports, with
the same directions and bus widths, that the LEF's size is the die and that
the LEF has no TopMetal2 shape. It ends by timing the models against the
netlist at chip level (see Chip-level timing of the models). ``make
views-bad`` shows that the view check and the constraint comparison reject
damaged views, and ``make views-model-bad`` does the same for the chip-level
check.

==============================  ===============================================  ==================
File                            Content                                          Corner and mode
==============================  ===============================================  ==================
``maumee_brx.gds``              full layout with the SRAMs, no density fill      all
``maumee_brx.lef``              abstract: pins, supplies, obstructions           all
``maumee_brx.v``                flat scan netlist with antenna diodes, no fill   all
``maumee_brx_slow.lib``         timing model                                     slow, func
``maumee_brx_typ.lib``          timing model                                     typ, func
``maumee_brx_fast.lib``         timing model                                     fast, func
``maumee_brx_slow.spef``        parasitics, capacitance x 1.12                   slow
``maumee_brx_typ.spef``         parasitics, nominal                              typ
``maumee_brx_fast.spef``        parasitics, capacitance x 0.88                   fast
``maumee_brx_func_slow.sdc``    constraints of functional operation              slow, func
``maumee_brx_func_typ.sdc``     constraints of functional operation              typ, func
``maumee_brx_func_fast.sdc``    constraints of functional operation              fast, func
``maumee_brx_shift_slow.sdc``   constraints of scan shift                        slow, shift
``maumee_brx_shift_typ.sdc``    constraints of scan shift                        typ, shift
``maumee_brx_shift_fast.sdc``   constraints of scan shift                        fast, shift
==============================  ===============================================  ==================

======  ====================================  ==============================  ==================
Corner  Standard cells                        SRAMs                           Parasitics
======  ====================================  ==============================  ==================
slow    ``sg13g2_stdcell_slow_1p08V_125C``    ``*_slow_1p08V_125C``           nominal C x 1.12
typ     ``sg13g2_stdcell_typ_1p20V_25C``      ``*_typ_1p20V_25C``             nominal
fast    ``sg13g2_stdcell_fast_1p32V_m40C``    ``*_fast_1p32V_m55C``           nominal C x 0.88
======  ====================================  ==============================  ==================

The netlist is written from the final database without its fill cells or
supplies (``make views-netlist``). Unlike the flow's own final netlist, it
keeps the antenna diodes (105 ``sg13g2_antennanp`` in S6), because the SPEF
names their pins and a reader drops the RC elements that end on a missing
pin. The flow's antenna repair leaves every net 10% under the ratio limits
of the LEF files. Note that the kit's fast SRAM views are characterized at
-55 C, while the fast standard cells are at -40 C.

Parasitics
~~~~~~~~~~

The platform's extraction rules (``rcx_patterns.rules``, and an identical
copy under another name) hold one nominal corner, and its ``setRC.tcl``
gives one set of layer and via values, with no corners either. We therefore
extract once with OpenRCX and those rules (via resistance from
``setRC.tcl``), as the flow does for its ``6_final.spef``. The typical SPEF
is that extraction, and in S6 it equals the flow's file apart from its date.
The slow and fast SPEF scale every ground and coupling capacitance by 1.12
and 0.88, which are the max and min RC corners that sign-off uses with these
rules. Resistance stays nominal in all three.

Timing models
~~~~~~~~~~~~~

The models are written with ``write_timing_model`` from the functional
hand-off SDC of their corner, with the clocks propagated through the routed
tree, and their check values are then timed again on the netlist (see Check
values). They contain:

- the clock tree insertion delay of ``clk`` and ``ring_clk`` (the
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs)
- a setup and a hold table from every clocked input to its clock, against
  the input's transition, and a setup table only for each reset, which the
  constraints bound by one period without hold
- a clock-to-output table against load for every output
- each pin's capacitance, the supplies as power pins and the die's area.

The setup and hold values already contain the block's 5% on-chip
variation, so the chip must not derate them again. The clock-to-output arcs
take the chip's derates like those of any cell.

The models leave out the following, which the chip must add on its side:

- clock uncertainty (0.26 ns setup, 0.05 ns hold in the specification).
- the chip's driver at each input. The constraints set no driving cell,
  because the model would otherwise count the driver's delay into every arc
  through the clock port. The tree is timed from an ideal edge at ``clk``
  and ``ring_clk``. With the ``sg13g2_buf_4`` that sign-off assumes and the
  derates of the functional constraints, the ``clk`` insertion of S6 is
  0.188 to 0.210, 0.102 to 0.115 and 0.055 to 0.061 ns longer at slow,
  typical and fast than from an ideal edge.
- scan shift. ``scan_en`` and ``test_mode`` are held low, so the models have
  no arc from either and no shift timing. Shift is covered by its SDC.

The SRAMs are inside the block and timed by the kit's own views at each
corner. Every port is registered, so no SRAM arc reaches a port. The port
delays and the virtual clocks of the constraints do not enter the models.

======  ==================  ==================  ============  ===============
Corner  ``clk`` insertion   ``ring_clk``        ``clk`` pin   ``ring_clk`` pin
        min / max (ns)      min / max (ns)      (fF)          (fF)
======  ==================  ==================  ============  ===============
slow    0.84 / 2.53         1.18 / 1.54         104.6         106.6
typ     0.57 / 1.71         0.79 / 1.04         96.2          98.0
fast    0.42 / 1.25         0.57 / 0.76         88.0          89.6
======  ==================  ==================  ============  ===============

Rising edges, from the S6 models. The minimum ``clk`` insertion is at an
SRAM clock pin, which the tree clocks ahead of the registers.

Check values
~~~~~~~~~~~~

``write_timing_model`` sets the derates aside while it writes, and gives
each setup and hold value as a scalar for an ideal edge at the input.
``make views-model-checks`` therefore times every clocked input again at
each corner, in an OpenSTA session of its own
(``flow/scripts/model_checks.tcl``), and ``scripts/model_checks.py`` writes
the results into that corner's model in place of the scalars.

The session reads the hand-off netlist, the corner's SPEF and libraries and
the corner's functional constraints. Derates, case analysis and exceptions
are kept. The clock uncertainty is removed and each input's delay is set to
0 against its real clock (``clk`` or ``ring_clk``, propagated), because the
chip adds its own uncertainty and budgets. For each data edge and for seven
transitions set on the port, the worst slack gives the value:

- setup (or recovery) value = bound - setup slack, where the bound is the
  clock period, or for ``rst_n`` and ``ring_rst_n`` the ``set_max_delay``
  bound of their exception
- hold value = - hold slack.

The seven transitions are 0.01, 0.03, 0.08, 0.2, 0.5, 1.0 and 2.0 ns. On the
S6 netlist, an ``sg13g2_buf_4`` at fast and an ``sg13g2_buf_1`` at slow give
0.011 and 0.342 ns at the block's data inputs, well inside that range.
Because the resets' exceptions ignore clock latency, their values hold the
path from the port and the recovery time, without the clock insertion. The
rewrite fails when the model and the netlist disagree on an input's clock,
when a clocked path has no arc in the model, or when the model has been
rewritten already.

Chip-level timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-model`` times the block as one instance (``u_brx``) of a small
chip netlist, written into ``build/model-check`` by
``scripts/chip_netlist.py``. The chip's ports keep the block's names, so the
block's constraints apply to it unchanged. Every data input is driven by an
``sg13g2_buf_4`` from its chip port, every output drives its chip port with
the load of the constraints, and ``clk`` and ``ring_clk`` come straight from
ideal chip ports. The instance is bound once to the corner's timing model
and once to the hand-off netlist with the corner's SPEF, and each of the six
cases runs in an OpenSTA session of its own with the corner's functional
constraints (``maumee_brx_func_<corner>.sdc`` in the views).

The check takes the worst setup and the worst hold slack of every port in
both views. It fails when they differ by more than 20 ps, when a port is
timed in one view only, or when a session or a line of its report is
missing. ``scan_en`` and ``test_mode`` are held by case analysis and are
untimed in both views, and the resets have no hold check, so 184 checks
remain per corner. ``make views-model`` ends with ``make views-model-bad``,
which moves the slow model's clock-to-output arc of ``rpt_valid`` and the
check values of ``smp_valid`` by 100 ps each, and passes only if the check
rejects both ports.

Note that ``read_spef -path`` annotates only the nets inside the instance. A
port net, whose driver or load sits at chip level, would stay without
parasitics, and some are large (0.22 pF on ``bist_fail[7]`` at slow). The
check therefore rewrites the 97 port nets of the block's SPEF as chip nets
and reads them as a second file.

In S6, ``make views`` ran the check on the views it had just written, with
the hand-off netlist from ``make views-netlist``, the three models rewritten
by ``make views-model-checks`` and the functional hand-off SDC file of each
corner, which also gave the check values. The largest difference was 12 ps
(``rpt_data[3]`` at fast), so the check passed (``MODEL CHECK PASS``). The
table gives the worst difference, model slack minus netlist slack, so a
positive figure means that the model is optimistic.

======  ================  ================  ===============
Corner  Outputs, setup /  Inputs, setup /   Resets, setup
        hold (ns)         hold (ns)         (ns)
======  ================  ================  ===============
slow    +0.011 / -0.008   -0.004 / +0.003   -0.003
typ     +0.010 / -0.009   -0.002 / +0.002   -0.001
fast    +0.012 / -0.012   -0.002 / +0.002   -0.001
======  ================  ================  ===============

The largest differences are at the ``rpt_data`` outputs, which carry a load
of 50 fF. ``make views-model-bad`` rejected both damaged ports of the slow
model in the same run.

The check values are timed again on the netlist because the first run of
this check, on the S1 views with the models as ``write_timing_model`` wrote
them, found every clocked input optimistic in the models. Their setup and
hold values left out the derates, which at chip level reach only the
clock-to-output arcs. They were scalars for an ideal edge, where the chip's
``sg13g2_buf_4`` gives a slower one on the long south nets. The resets'
arcs contained the clock insertion that their ``set_max_delay
-ignore_clock_latency`` leaves out, and a netlist without its diodes left
some drivers partly unannotated.

``ring_upd`` now agrees within 2 ps. In S1 its input buffer sat 960 um from
the pin, and the model gave the pin 0.318 pF at slow. A Liberty pin carries
only a lumped capacitance, so the chip's ``sg13g2_buf_4`` saw the whole net
on the model but a smaller effective load behind the net's resistance on the
netlist, and the model was 0.118 ns pessimistic for setup and 0.095 ns
optimistic for hold at slow. The placement now moves each input port's
buffer to the core edge beside its pin before the placement repair. In S6
the first cell of every data input lies within 61 um of its pin on the west
and east edges, and 101 to 189 um from it on the south edge, where the rows
near the pins are taken by SRAM halos. The largest data input net is
``scan_in[2]`` with 0.029 pF at slow, and ``ring_upd`` has 0.015 pF.

Constraints
~~~~~~~~~~~

The hand-off SDC files are written per mode and corner by
``scripts/handoff_sdc.py`` from the templates in
``flow/constraints/handoff/`` and the clock arrivals of ``make views``. Each
generated file names the template and the report it came from. They contain
only standard SDC: the clocks, the case analysis of the mode, derates, loads,
the port budgets as numbers, and the reset and crossing exceptions, each
with its reason. ``clk`` and ``ring_clk`` are propagated through the block's
tree.

Port budgets count from the mean clock arrival at the block's registers,
which is how the flow and sign-off place them. The hand-off files give
every port delay against a virtual clock instead, ``clk_io`` for ``clk``
and ``ring_clk_io`` for ``ring_clk``, with the same periods. Each virtual
clock has a single latency, the late mean register arrival of its real
clock at that corner. It is measured on the corner's own SPEF, with an
``sg13g2_buf_4`` driving the clock port as sign-off assumes. The chip sets
its own driver on every input, and a different driver at ``clk`` moves the
registers against these latencies by the difference in its delay.

Hold budgets count from the early mean arrival, which lies earlier than the
late one by the spread of the derates, late x (1 - 0.95 / 1.05). Every
minimum input delay is therefore lowered by that spread and every minimum
output delay raised by it. Bounds that ignore clock latency (the reset
bounds, and the crossings from a virtual clock) are shortened by the
latency of the launching virtual clock, so that they also count from the
mean register arrival. The reset and crossing bounds name ``clk_io`` and
``ring_clk_io`` beside their real clocks, because ``scan_en``,
``test_mode`` and the resets count from a port clock and also reach
registers of the other clock.

We measure the arrivals in ``make views`` with the flow's clock report
script on each corner's SPEF (``clocks_views.txt``). The final clock report
is extracted at nominal capacitance for every corner, and its slow mean of
2.417 ns is 0.057 ns short of the arrival on the slow SPEF.

======  ================  ================  =====================  =====================
Corner  ``clk_io``        ``clk`` hold      ``ring_clk_io``        ``ring_clk`` hold
        latency (ns)      spread (ns)       latency (ns)           spread (ns)
======  ================  ================  =====================  =====================
slow    2.474             0.236             1.615                  0.154
typ     1.589             0.151             1.047                  0.100
fast    1.102             0.105             0.732                  0.070
======  ================  ================  =====================  =====================

S6, from the generated files. Both modes use the same latencies. At slow,
for example, the functional ``rst_n`` bound is 6.221 ns (8.695 - 2.474).

``make views`` times the final database with each corner's libraries and
SPEF, once per mode and corner, with the hand-off SDC and the flow's own
constraints of the same mode read into two modes of one OpenSTA session
(``flow/scripts/handoff_timing.tcl``). The hand-off run gets the
``sg13g2_buf_4`` drivers of sign-off. It fails on any setup, hold, recovery
or removal violation, and it compares the worst setup and hold slack of
every port with the flow's, clocked paths and bounded paths apart. There is
no expected offset: every port must match the flow within 10 ps.
``make views-bad`` moves the sample input budget of the slow functional
file by 0.5 ns and passes only if the comparison rejects all 26 sample
ports.

In S6 no port of the six files differed from the flow by more than 0.001 ns,
and ``make views-bad`` rejected the damaged budget at all 26 sample ports.
The worst slacks at the block's registers and outputs with the hand-off
files are:

======  =====  ==========  =========  ==============  =============  ==============  =============
Corner  Mode   Setup (ns)  Hold (ns)  Recovery (ns)   Removal (ns)   Output setup    Output hold
                                                                     (ns)            (ns)
======  =====  ==========  =========  ==============  =============  ==============  =============
slow    func   +0.606      +0.223     +4.921          +1.511         +2.211          +0.539
slow    shift  +21.038     +0.223     +23.612         +0.522         +27.863         +0.539
typ     func   +2.118      +0.125     +6.304          +0.869         +2.927          +0.303
typ     shift  +24.553     +0.125     +26.084         +0.248         +28.580         +0.303
fast    func   +2.851      +0.059     +7.038          +0.521         +3.306          +0.174
fast    shift  +26.539     +0.059     +27.492         +0.100         +28.958         +0.174
======  =====  ==========  =========  ==============  =============  ==============  =============

Every figure is within 1 ps of sign-off's for S6. The SRAM inputs meet hold,
because the tree's advance of the SRAM clocks is timed as built.

Pins
----

Signal pins sit on the die edge. Bits of a bus are not in index order,
because the pin placer spreads each group over its region, and the LEF gives
the position of every bit. Positions are pin centres in die coordinates from
the lower left corner, S6, layout of commit 79ecd9e.

=====  =========  ===================================================  ========================  =================
Edge   Layer      Ports                                                Span (um)                 Pin shape (um)
=====  =========  ===================================================  ========================  =================
west   Metal3     ``smp_i[11:0]``, ``smp_q[11:0]``, ``smp_valid``,     y = 223.02 to 302.82      0.72 x 0.20
                  ``smp_slot``
east   Metal3     ``rpt_data[31:0]``, ``rpt_valid``, ``rpt_last``,     y = 1102.50 to 1220.94    0.72 x 0.20
                  ``rpt_ready``
south  Metal2     group A (below)                                      x = 426.72 to 466.08      0.20 x 0.72
south  Metal2     group B (below)                                      x = 883.68 to 923.04      0.20 x 0.72
=====  =========  ===================================================  ========================  =================

The south groups lie in the two 40 um channels of the south SRAM row.

=====  ====================================================================  ================================
Group  Ports                                                                 Channel
=====  ====================================================================  ================================
A      ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``bist_start``,       between ``u_pfb_dl`` and
       ``bist_done``, ``bist_fail[7:0]``                                     ``u_fft_buf``
B      ``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_cap``,              between ``u_fft_buf`` and
       ``ring_upd``, ``ring_so``, ``scan_in[7:0]``, ``scan_out[7:0]``        ``u_cor_st``
=====  ====================================================================  ================================

Supply
------

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core.

=====  =====  =========  ============  ===============================  ==============
Net    Count  Width      Pitch         Centres (x, um)                  Extent (y, um)
=====  =====  =========  ============  ===============================  ==============
VDD    28     2.2 um     75.6 um       61.48 + 75.6 k, k = 0 to 27      11.1 to 1440.4
VSS    29     2.2 um     75.6 um       23.68 + 75.6 k, k = 0 to 28      11.1 to 1440.4
=====  =====  =========  ============  ===============================  ==============

The chip feeds the block where its TopMetal2 straps cross these straps. The
chip's straps must run west to east over the block with one VDD and one VSS
strap every 200 um, at these centres (y, from the die's lower edge):

=====  ==========================================  =======================
Net    Centres (y, um)                             Crossings with the block
=====  ==========================================  =======================
VDD    100 + 200 k, k = 0 to 6 (to 1300)           7 x 28 = 196
VSS    200 + 200 k, k = 0 to 6 (to 1400)           7 x 29 = 203
=====  ==========================================  =======================

Each strap must lie within the straps' extent above, and the TopVia2 cuts
at the crossings are the chip's. Where a chip strap is wider than 5 um, the
kit's TM2.bR needs 5 um to any TopMetal2 line that runs beside it for over
50 um.

The static drop is judged with the grid fed at exactly these crossings
(``scripts/power_sources.py`` writes them into the sign-off configuration). The
specification's 3% per rail is the block's share, because the chip's own
drop to the crossings adds to it.

=================================================  =======  =====================================
Figure                                             Limit    Result
=================================================  =======  =====================================
Static IR drop, VDD and VSS, fed at the crossings  3%       VDD 0.205%, VSS 0.150%, S6, layout
                                                            of commit 79ecd9e
=================================================  =======  =====================================

Clocks and resets
-----------------

==============  ========  ==========  ============================================
Clock           func      shift       Domain
==============  ========  ==========  ============================================
``clk``         8.695 ns  40 ns       everything but the register ring
``ring_clk``    50 ns     40 ns       register ring, its held configuration
==============  ========  ==========  ============================================

The two clocks are asynchronous in both modes and may come from unrelated
sources. Inside the block they meet only in toggle handshakes with held data
and in two-flop synchronizers, so the chip needs no phase relation between
them.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each must be held low for at
least 200 ns.

================  ============  ===========================================================
Reset             Domain        Alone
================  ============  ===========================================================
``rst_n``         ``clk``       resets the whole compute side, status counters included.
                                The ring keeps working and sends its configuration again
                                when ``rst_n`` rises. No sample is taken until 1,024
                                cycles after the rise.
``ring_rst_n``    ``ring_clk``  resets the ring and both copies of the configuration. The
                                compute side keeps running with the reset configuration,
                                and no report, sample or count is lost.
================  ============  ===========================================================

Both together reset the whole block. The interface specification (Interface,
section Resets) gives the full rules. With ``test_mode`` high the resets act
directly from the ports.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, and
hold budgets from its early value (see Constraints). Every minimum input and
output delay is 0 ns. Sign-off drives every input with ``sg13g2_buf_4`` and
loads every output other than the reports with 10 fF.

=====================  ==============================  ==========  ==========  ==========
Interface              Ports                           Clock       Input (ns)  Output (ns)
=====================  ==============================  ==========  ==========  ==========
Samples in             ``smp_*``                       clk         3.5         -
Reports out            ``rpt_*`` (50 fF load)          clk         4.3         4.3
Register ring          ``ring_si``, ``ring_cap``,      ring_clk    22          22
                       ``ring_upd``, ``ring_so``
Memory test            ``bist_*``                      clk         4.3475      4.3475
Scan, chains 0 to 6    ``scan_in``, ``scan_out``       clk         4.3475      4.3475
Scan, chain 7          ``scan_in[7]``,                 ring_clk    25          25
                       ``scan_out[7]``
Shift, every port      all                             as above    10          10
=====================  ==============================  ==========  ==========  ==========

Each reset is bounded by one period of its own clock from the port to every
register it reaches, and its hold side is not timed. In functional
operation the memory test ports have half a ``clk`` period each way. The
scan ports have half a period of their chain's clock, which is tighter than
the 10 ns of shift, and ``scan_en`` and ``test_mode`` are held low.

Scan
----

Scan is full, with eight chains stitched by location after placement.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain mixes
clocks. The scan netlist carries the stitching.

=====  ======  ============
Chain  Flops   Clock
=====  ======  ============
0      981     ``clk``
1      981     ``clk``
2      982     ``clk``
3      981     ``clk``
4      982     ``clk``
5      981     ``clk``
6      982     ``clk``
7      513     ``ring_clk``
=====  ======  ============

S6, layout of commit 79ecd9e, 7,383 flops in all.

Shift needs ``scan_en`` and ``test_mode`` high and both clocks at 40 ns.
Every clock gate takes ``scan_en`` as its test enable, so all gates are open
in shift. ``test_mode`` only puts the resets under port control. A full load
takes 982 shift cycles (39.3 us). In capture (``test_mode`` high, ``scan_en``
low) a gated flop is clocked only when its gate's functional enable is high.
Capture is not a timed mode of the hand-off.

Memory test
-----------

A rising ``bist_start`` sampled on ``clk`` starts a March C- test of all
eight SRAMs through their own BIST ports. Sample input stops, a report
already on the port is completed, and the test ends within 40,000 cycles.
``bist_done`` then rises with one ``bist_fail`` bit per SRAM, and both hold
until the next test or ``rst_n``. The compute side restarts as after
``rst_n`` and takes no sample for 1,024 cycles after ``bist_done`` rises. The
ring's ``bist_inject`` field makes the test fail on purpose. The interface
specification (Interface, section Memory test) gives the rules and the
numbering of ``bist_fail``.

Keep-outs
---------

- The LEF obstructs Metal1 to TopMetal1 over the block. Only TopMetal2 is
  free there, and it is kept for the chip's grid.
- The block's cells and SRAMs stay 10.08 um inside the west and east edges
  and 11.34 um inside the south and north edges, so chip cells may be placed
  against the block.
- Pins are reached from outside the die edge on their own layer. Routing
  room in front of the two south channels must be kept clear for the 36
  south pins.
- The GDS has no density fill, so the chip's fill must cover the block's
  area too.

Open items
----------

S6 ended in ``SIGNOFF PASS`` with nothing pending and every own check
passing, and ``signoff run signoff/maumee_brx.toml --release`` on its build
ended in ``SIGNOFF PASS`` too. The capacitance pin that S4 failed
(``place29426/X``, 345.2 fF at slow) is upsized by the routed repair stage,
and the worst pin in S6 is 289.3 fF at slow against 300 fF. These items
remain for the chip:

=====================================================  ============================================
Item                                                   Status
=====================================================  ============================================
Density fill                                           none in the GDS, so the chip's fill must
                                                       cover the block
Fast SRAM views                                        characterized at -55 C, the fast standard
                                                       cells at -40 C
=====================================================  ============================================
