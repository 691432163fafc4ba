.. ============================================================================
.. integration.rst        datasheet for placing sqf in the controller
.. ============================================================================

==========================
sqf integration datasheet
==========================

sqf is placed in the controller as one hard block of 241.38 x 162.54 um, flat
inside, with ten SRAM macros of the release. The host DMA enters on the west
edge and the back end on the east edge. Doorbells, completions, AXI4-Lite,
test ports, clocks and resets are on the south edge, and the north edge has
no pins. The block takes ``clk_core`` (1 GHz, or 900 MHz in the slower
grade) and ``clk_db`` (500 MHz, asynchronous), derives ``clk_cfg`` from
``clk_core`` itself, and is supplied through VDD and VSS straps on M9.

This datasheet describes release 2.4, the 1 GHz speed grade of the block. It
replaces release 1.2 without change at the top: the outline, pins, pin order,
SRAM macros and M9 supply straps are those of release 1.2, and every port
transfer takes the cycle that it took there. The RTL of release 2.4 has 96
clock gates for power and six repairs of the function: a fetch that the ring
walker's gate refuses keeps its place in the walker's order, an urgent fetch
of a second half leaves the walker's search pointer where it is, the fused
holder asks for no second half while a fetch that may carry it is being
charged, the intake keeps 10 more completion entries free while the purge
fence is armed, a waiting first half holds an abort's fence, and each side of
the doorbell FIFO stays in reset until the other side's cleared pointer has
crossed to it (section 10). ``dma_fetch_ready``, slow retires and fused
pairs therefore change the fetch rate but never the SQs served or their
order, and commands and doorbells are never delayed.

One layout, which make builds from the RTL and flow of commit ad76782, is
timed in two grades: at 1 GHz with ``signoff/sqf_1ghz.toml``, and at 900 MHz
with ``signoff/sqf.toml``, which reads ``constraints/grade_900mhz.sdc`` ahead
of each mode's constraints. The sign-off figures below are those of the
release run r55 (commit ad76782, tag v2.4), the sign-off of both grades on
this layout with the release bars, in which the 900 MHz grade's constraint
audit had not ended when the work stopped. The recording runs r53
(1 GHz) and r54 (900 MHz, check by check) gave the same figures. The
hand-off views and the project's own checks are those of this layout, and
``make equivalence-routed`` proves its routed netlist equal to the RTL with
scan held inactive.

1. Views
========

``make handoff`` writes the views below into ``build/handoff`` from the routed
database and the committed constraints, with the logs of its reads in
``build/handoff/logs``. ``make views`` copies the abstract and the seven
timing models into ``views/``, where they are committed, and both sign-off
configurations hold the committed copies to the ones just built. The
committed copies are equal to the files of this layout. The files are listed
below with their sizes.

==========================  ========  =======  ======  ===========  =============================================
File                        Mode      Grade    Corner  Bytes        Contents
==========================  ========  =======  ======  ===========  =============================================
``sqf.gds``                                            144,133,852  the routed block with the layouts of 251
                                                                    cells of the kit and 19 vias. The SRAMs are
                                                                    references by name to ``fakeram_256x64`` (6)
                                                                    and ``fakeram7_64x256`` (4), which the file
                                                                    does not define
``sqf.lef``                                            220,065      abstract, signal pins on M4, M5 and M6, supply
                                                                    pins on M9, M1 to M8 obstructed over the die,
                                                                    no obstruction on M9 (section 8)
``sqf_func_slow.lib``       func      both     SS      3,577,068    timing model
``sqf_func_typ.lib``        func      both     TT      3,667,141    timing model
``sqf_func_fast.lib``       func      both     FF      3,604,263    timing model
``sqf_shift_slow.lib``      shift     both     SS      3,571,015    timing model
``sqf_shift_fast.lib``      shift     both     FF      3,598,182    timing model
``sqf_capture_slow.lib``    capture   both     SS      3,571,381    timing model
``sqf_capture_fast.lib``    capture   both     FF      3,598,461    timing model
``sqf.v``                                              12,010,870   routed netlist for timing and simulation, scan
                                                                    chains stitched, without taps, fill and decap
``sqf_lvs.v``                                          22,137,631   routed netlist for LVS, with taps, fill, decap
                                                                    and the supply connections
``sqf_synth.v``                                        10,738,506   synthesized netlist of the RTL of release
                                                                    2.4, before scan insertion
``sqf.spef``                                           147,840,056  parasitics of the routed block
``sqf_func.sdc``            func      1 GHz            613,916      constraints as plain SDC (section 3.2)
``sqf_func_900mhz.sdc``     func      900 MHz          613,916      constraints as plain SDC
``sqf_shift.sdc``           shift     1 GHz            626,043      constraints as plain SDC
``sqf_shift_900mhz.sdc``    shift     900 MHz          626,043      constraints as plain SDC
``sqf_capture.sdc``         capture   1 GHz            626,047      constraints as plain SDC
``sqf_capture_900mhz.sdc``  capture   900 MHz          626,047      constraints as plain SDC
``sqf_top_axi.sdc``                                    1,172        two-cycle lines of the AXI ready and valid
                                                                    outputs for the top (section 3.4)
``sqf_macro_map.txt``                                  1,522        SRAM instances with their memory, place and
                                                                    orientation
``sqf_pin_list.txt``                                   101,853      ports by edge, in order along each edge
``README``                                             14,681       the list of the views, the contents of the
                                                                    GDS, the abstract check, the reference
                                                                    registers of the constraints and the reads
                                                                    of section 3.2 with their untimed endpoints
==========================  ========  =======  ======  ===========  =============================================

The abstract and the seven timing models are committed under ``views/``,
and every other file is rebuilt by ``make handoff`` from committed files.

One set of timing models serves both grades, because a model holds the
block's arcs and checks but not the clock period. The constraints hold the
period, so each mode has one file for each grade. The two files of a mode
differ only in the core period and in the bounds that follow it (section
3.2).

``sqf.spef`` is one file from one set of extraction rules. It is the flow's
final extraction of the routed block with the platform's
``rcx_patterns.rules``, the only RC rules that ASAP7 has, so the same file
stands for the maximum RC of the slow corner, the typical RC and the minimum
RC of the fast one. No separate minimum or maximum extraction exists, and the
sign-off extracts with the same rules.

Each timing model was written in a session with its corner alone loaded, so
that the fast model keeps the fast clock-to-output delays, from the mode's
hand-off constraints of the 1 GHz grade without ``set_driving_cell``, because
the model would otherwise count the port's driving cell into every arc. The
writer leaves out the exceptions that name an end point (``-to``). Here these
are the bounds of the doorbell crossing between ``clk_db`` and ``clk_core``
and the two-cycle exceptions of the AXI ready and valid copies. The crossing's
paths and the paths from ``clk_cfg`` into the copies start and end inside the
block, so no arc of a model rests on them. The paths from the copies to the
five outputs do end at ports, and the models give them as plain
clock-to-output arcs of ``clk_core``, so the top's own constraints must give
these outputs their two-cycle relation, with the lines of
``sqf_top_axi.sdc`` (section 3.4). The models of the shift
and capture modes hold ``test_mode`` at 1 and ``scan_en`` at 1 and 0, as the
constraints of those modes do. The test modes have no model at TT, because
their setup and hold margins are set at SS and FF.

The GDS holds no SRAM layout, because the release ships abstracts only, so
``fakeram_256x64`` and ``fakeram7_64x256`` stay undefined structures until
the top level merges layouts for them.

2. Pins and Macros
==================

2.1 Pin order
-------------

The pins, their order and the SRAM macros are those of release 1.2
(section 10). The tables below are built from ``sqf_pin_list.txt``.
Positions are pin centres in um from the die origin, along the edge, and the
pitch is the mean over the bus. The pins were spread evenly and then snapped to the tracks of
their layer, so neighbours lie up to 0.05 um off the mean pitch. On the west
and east edges the layers alternate from pin to pin, and the Layer column
names the layer of the first bit and then that of the second.

The west edge runs from south to north at x = 0.

===================  ===  =============  ======  ========  =======  ========
Bus or signal        Dir  Bits in order  Layer   First um  Last um  Pitch um
===================  ===  =============  ======  ========  =======  ========
``dma_fetch_addr``   out  0 to 63        M6, M4  3.984     19.980   0.254
``dma_fetch_count``  out  0 to 7         M6, M4  20.240    21.996   0.251
``dma_fetch_sq``     out  0 to 7         M6, M4  22.288    24.060   0.253
``dma_fetch_host``   out  0 to 2         M6, M4  24.272    24.784   0.256
``dma_fetch_ready``  in                  M4      25.068    25.068
``dma_fetch_valid``  out                 M6      25.296    25.296
``dma_sqe_ready``    out                 M4      25.548    25.548
``dma_sqe_valid``    in                  M6      25.808    25.808
``dma_sqe_host``     in   0 to 2         M4, M6  26.076    26.604   0.264
``dma_sqe_sq``       in   0 to 7         M6, M4  26.832    28.620   0.255
``dma_sqe_data``     in   0 to 511       M6, M4  28.880    158.556  0.254
===================  ===  =============  ======  ========  =======  ========

The east edge runs from south to north at x = 241.38.

===================  ===  =============  ======  ========  =======  ========
Bus or signal        Dir  Bits in order  Layer   First um  Last um  Pitch um
===================  ===  =============  ======  ========  =======  ========
``be_retire_tag``    in   0 to 8         M4, M6  3.996     6.252    0.282
``be_retire_ready``  out                 M6      6.544     6.544
``be_retire_valid``  in                  M4      6.780     6.780
``be_purge_tag``     out  0 to 8         M6, M4  7.056     9.296    0.280
``be_purge_ready``   in                  M4      9.612     9.612
``be_purge_valid``   out                 M6      9.872     9.872
``be_cmd_ready``     in                  M4      10.140    10.140
``be_cmd_valid``     out                 M6      10.448    10.448
``be_cmd_sq``        out  0 to 7         M4, M6  10.716    12.688   0.282
``be_cmd_tag``       out  0 to 8         M4, M6  12.972    15.180   0.276
``be_cmd_data``      out  0 to 511       M6, M4  15.504    158.556  0.280
===================  ===  =============  ======  ========  =======  ========

The south edge runs from west to east at y = 0, every pin on M5. The clocks
and resets stand apart at the south-west corner, and the other pins start
east of the SQ state SRAMs.

===============  ===  =============  =====  ========  =======  ========
Bus or signal    Dir  Bits in order  Layer  First um  Last um  Pitch um
===============  ===  =============  =====  ========  =======  ========
``clk_core``     in                  M5     3.996     3.996
``rst_core_n``   in                  M5     6.012     6.012
``clk_db``       in                  M5     7.980     7.980
``rst_db_n``     in                  M5     9.996     9.996
``db_valid``     in                  M5     63.996    63.996
``db_ready``     out                 M5     64.860    64.860
``db_sq``        in   7 to 0         M5     65.676    71.628   0.850
``db_tail``      in   15 to 0        M5     72.492    85.164   0.845
``cpl_valid``    out                 M5     86.028    86.028
``cpl_ready``    in                  M5     86.844    86.844
``cpl_sq``       out  7 to 0         M5     87.708    93.660   0.850
``cpl_cid``      out  15 to 0        M5     94.476    107.196  0.848
``cpl_status``   out  7 to 0         M5     108.060   113.964  0.843
``cfg_phase``    out                 M5     114.828   114.828
``axi_awvalid``  in                  M5     115.644   115.644
``axi_awready``  out                 M5     116.508   116.508
``axi_awaddr``   in   11 to 0        M5     117.372   126.684  0.847
``axi_wvalid``   in                  M5     127.500   127.500
``axi_wready``   out                 M5     128.364   128.364
``axi_wdata``    in   31 to 0        M5     129.228   155.484  0.847
``axi_wstrb``    in   3 to 0         M5     156.300   158.844  0.848
``axi_bvalid``   out                 M5     159.708   159.708
``axi_bready``   in                  M5     160.524   160.524
``axi_bresp``    out  1 to 0         M5     161.388   162.252  0.864
``axi_arvalid``  in                  M5     163.068   163.068
``axi_arready``  out                 M5     163.932   163.932
``axi_araddr``   in   11 to 0        M5     164.796   174.108  0.847
``axi_rvalid``   out                 M5     174.924   174.924
``axi_rready``   in                  M5     175.788   175.788
``axi_rdata``    out  31 to 0        M5     176.652   202.908  0.847
``axi_rresp``    out  1 to 0         M5     203.724   204.588  0.864
``test_mode``    in                  M5     205.452   205.452
``scan_en``      in                  M5     206.268   206.268
``scan_in``      in   15 to 0        M5     207.132   219.852  0.848
``scan_out``     out  15 to 0        M5     220.668   233.388  0.848
===============  ===  =============  =====  ========  =======  ========

2.2 Macro map
-------------

The SRAMs are placed as listed below, from ``sqf_macro_map.txt``. Words and
bits are the ranges of the logical memory that each macro holds, and x and y
give the lower-left corner of the macro's outline in um from the die origin.
A ``fakeram_256x64`` is 16.72 x 42.0 um and a ``fakeram7_64x256`` 33.25 x
46.8 um.

====================================  ===================  ========  =========  =======  =======  =======  =======  ======
Instance                              Master               Memory    Part       Words    Bits     x        y        Orient
====================================  ===================  ========  =========  =======  =======  =======  =======  ======
``u_context_table/u_bank0_hi/u_ram``  ``fakeram_256x64``   Context   bank 0 hi  0-255    127:64   40.912   118.368  MY
``u_context_table/u_bank0_lo/u_ram``  ``fakeram_256x64``   Context   bank 0 lo  0-255    63:0     24.192   118.368  R0
``u_context_table/u_bank1_hi/u_ram``  ``fakeram_256x64``   Context   bank 1 hi  256-511  127:64   40.912   75.888   MY
``u_context_table/u_bank1_lo/u_ram``  ``fakeram_256x64``   Context   bank 1 lo  256-511  63:0     24.192   75.888   R0
``u_ring_walker/u_sq_word_a/u_ram``   ``fakeram_256x64``   SQ state  word A     0-255    63:0     24.192   2.160    R0
``u_ring_walker/u_sq_word_b/u_ram``   ``fakeram_256x64``   SQ state  word B     0-255    127:64   40.912   2.160    MY
``u_staging/u_bank0_hi/u_ram``        ``fakeram7_64x256``  Staging   bank 0 hi  0-63     511:256  175.954  113.568  MY
``u_staging/u_bank0_lo/u_ram``        ``fakeram7_64x256``  Staging   bank 0 lo  0-63     255:0    142.704  113.568  R0
``u_staging/u_bank1_hi/u_ram``        ``fakeram7_64x256``  Staging   bank 1 hi  64-127   511:256  175.954  66.288   MY
``u_staging/u_bank1_lo/u_ram``        ``fakeram7_64x256``  Staging   bank 1 lo  64-127   255:0    142.704  66.288   R0
====================================  ===================  ========  =========  =======  =======  =======  =======  ======

3. Port Timing
==============

3.1 Budgets
-----------

Every input and output delay counts from the clock edge as it reaches the
block's registers on average (the mean arrival of section 4), not from the
clock pin. An input's maximum delay is the time that the top may take from
that edge to a settled value at the pin. An output's maximum delay is the
time that the top needs from the pin to its capturing register, setup
included, before the next such edge. A minimum of 0 means that an input may
change no earlier than the mean arrival, and that an output keeps its value
until then. The block's own figures include its clock uncertainty (33 ps for
setup, 8 ps for hold) and derates of 5% on cells and nets and 10% on the
SRAMs.

The budgets are the same in ps in both grades, because the top's own
registers and wires set them, so the block keeps less of the 1 GHz period
for itself. A back-end input leaves 1000 - 555 - 33 = 412 ps from the pin to
its register at 1 GHz, against 523 ps at 900 MHz. The budgets of the func
mode are listed below in ps.

=============================  =================================================  ============  ===========  ===========
Interface                      Ports                                              Clock         Input        Output
=============================  =================================================  ============  ===========  ===========
Host DMA                       ``dma_*``                                          ``clk_core``  0 to 445     0 to 445
Back end                       ``be_*``                                           ``clk_core``  0 to 555     0 to 555
Completion and config phase    ``cpl_*``, ``cfg_phase``                           ``clk_core``  0 to 555     0 to 555
Scan chains 0 to 14            ``scan_in[14:0]``, ``scan_out[14:0]``              ``clk_core``  0 to 555     0 to 555
Doorbell                       ``db_*``                                           ``clk_db``    0 to 900     0 to 900
Scan chain 15                  ``scan_in[15]``, ``scan_out[15]``                  ``clk_db``    0 to 555     0 to 555
AXI4-Lite                      ``axi_*``                                          ``clk_cfg``   0 to 890     0 to 890
Core reset                     ``rst_core_n``                                     ``clk_core``  0 to 555
Doorbell reset                 ``rst_db_n``                                       ``clk_db``    0 to 555
=============================  =================================================  ============  ===========  ===========

The clock periods of the two grades are listed below in ps.

============  ======  =======
Clock         1 GHz   900 MHz
============  ======  =======
``clk_core``  1000    1111
``clk_cfg``   2000    2222
``clk_db``    2000    2000
============  ======  =======

``test_mode`` and ``scan_en`` are held at 0 in the func mode and carry no
timing. The reset pins are asynchronous. Each path from them is bounded to
one core period without clock latency, 1000 ps at 1 GHz and 1111 ps at
900 MHz, and has no hold check, so the top needs no timing relation between a
reset edge and a clock. The Gray pointers of the doorbell crossing are
bounded in the same way.

The five AXI ready and valid outputs are ``clk_core`` registers that change
only together with the ``clk_cfg`` registers, so their paths to the pins are
timed over two core cycles (section 4.2).

In the shift and capture modes both port clocks run at 100 MHz,
``test_mode`` is 1 and both resets are held high. ``scan_en`` is 1 in shift
and 0 in capture. Every port then has a budget of 0 to 4000 ps, counted from
the mean arrival of ``clk_db`` for ``db_*``, ``scan_in[15]`` and
``scan_out[15]`` and from that of ``clk_core`` for every other port, the
AXI4-Lite ports included, because the test multiplexer clocks the config
registers from ``clk_core``. The test modes are the same in both grades
except for the bound of the resets and the crossing.

3.2 Hand-off constraints
------------------------

The committed constraints (``constraints/func.sdc``, ``shift.sdc`` and
``capture.sdc``) find the mean arrival with a procedure of the sign-off
command, which is not part of the hand-off. ``make handoff`` therefore writes
each mode's constraints as plain SDC, once for each grade.
``flow/write_sdc.tcl`` reads the committed file on the routed database and
``sqf.spef``, with the SS, TT and FF libraries loaded in one session and the
clocks propagated, and writes the constraints back as the timer holds them.
For the files of the 900 MHz grade (``sqf_MODE_900mhz.sdc``) it reads
``constraints/grade_900mhz.sdc`` first. The writer's library name is taken off
``set_driving_cell``, because it belongs to one corner, and the derates are
written once. The files hold only SDC commands on ports, pins, cells, clocks
and library cells, with the names of ``sqf.v``. The reasons for the
exceptions are given in the committed files.

Each port delay names, with ``-reference_pin``, the clock pin of one
register of its clock. The writer picks that register once for each clock
and file, and the same pick goes into the file and into the table of
``build/handoff/README``. It is the register whose rising-edge arrival lies
nearest the clock's mean at SS, TT and FF together, among the registers that
no clock gate held open by the mode drives. The mean is taken over all the
clock's registers, those behind clock gates included, so the budgets of
section 3.1 still count from the arrival of section 4.1. A register behind a
held-open gate is passed over because OpenSTA gives it no rising clock edge
(see below), and a port delay that counted from it was left untimed there.

Each file contains the clocks with their uncertainty and propagation, the
generated ``clk_cfg`` on the divider's clock buffer, the case analysis of the
mode, the port delays, ``set_driving_cell -lib_cell BUFx2_ASAP7_75t_L`` on
every input, a load of 5 fF on every output, the bounds and hold exceptions
of the reset pins and the doorbell crossing, the two-cycle exceptions of the
AXI copies and the derates. Apart from its banner, a func file of the
900 MHz grade differs from its 1 GHz counterpart in four lines: the period of
``clk_core`` and the three bounds of the resets and the crossing, each
1111 ps instead of 1000 ps. A shift or capture file differs in the two bounds
of the crossing alone, because the test modes hold both resets high by case
analysis and run the core clock at 100 MHz in both grades.

The reference registers are listed below with their offset in ps from the
mean arrival of their clock on ``sqf.spef``, from ``make handoff`` on this
layout. Both grades name the same registers. The func means agree with those
of section 4.1 to within 0.1 ps. In the test modes the config registers join
``clk_core``, whose mean is then 291.1 ps at SS, 224.7 ps at TT and 189.0 ps
at FF.

=======================  ============  ===========================================================  =====  =====  =====
Files                    Clock         Reference register                                           SS     TT     FF
=======================  ============  ===========================================================  =====  =====  =====
func, both grades        ``clk_core``  ``u_completion/q_cid_q[208]$_DFFE_PP_``                      +0.17  -0.18  +0.09
func, both grades        ``clk_cfg``   ``u_config/g_namespace[28].reservation_holder[1]$_DFF_P_``   -0.04  +0.03  +0.15
func, both grades        ``clk_db``    ``u_doorbell_fifo/g_entry[5].entry[12]$_DFF_P_``             +0.01  -0.01  +0.01
shift and capture, both  ``clk_core``  ``u_context_table/available_q[115]$_SDFF_PP1_``              -0.80  +0.19  +0.78
shift and capture, both  ``clk_db``    ``u_doorbell_fifo/write_gray[0]$_DFF_P_``                    -2.62  +0.83  +2.62
=======================  ============  ===========================================================  =====  =====  =====

In the test modes the gated registers of ``clk_db`` are most of the domain,
so the ``clk_db`` reference is one of the few free registers, a bit of the
doorbell FIFO's Gray write pointer, 2.62 ps early at SS and 2.62 ps late at
FF. That offset shifts the 4000 ps budgets of the test modes
alone.

``make handoff`` reads each written file in a fresh session of the layout
tool and in a fresh session of OpenSTA, on ``sqf.v`` and ``sqf.spef`` at SS,
and fails on any warning or error while the file is read
(``scripts/check_sdc.tcl``). All six files read clean in both.
``make sdc-read-bad`` renames ``dma_sqe_valid`` in a copy of
``sqf_func.sdc``, and both sessions then report the port as not found, so the
read fails as it must. The worst slacks of those reads at SS are listed below
in ps.

=======  =======  ==============  ==============  ==============  ==============
Mode     Grade    Setup, layout   Setup, OpenSTA  Hold, layout    Hold, OpenSTA
=======  =======  ==============  ==============  ==============  ==============
func     1 GHz    +17.6           +17.8           +22.7           +21.3
func     900 MHz  +128.6          +128.8          +22.7           +21.3
shift    1 GHz    +434.3          +833.2          +30.1           +30.1
shift    900 MHz  +545.3          +944.2          +30.1           +30.1
capture  1 GHz    +422.9          +833.2          +30.1           +30.1
capture  900 MHz  +533.9          +944.2          +30.1           +30.1
=======  =======  ==============  ==============  ==============  ==============

In the test modes the minimum delays of the ``clk_db`` inputs count from the
``clk_db`` reference, which lies 2.62 ps before the mean at SS and 2.62 ps
after it at FF. Those inputs therefore read 2.62 ps less hold slack at SS,
and 2.62 ps more at FF, than against the mean.

3.3 Untimed endpoints
---------------------

Each read of section 3.2 also counts the endpoints that its timer leaves
untimed, and puts each down to a cause. The count starts from the timer's
own list (``check_setup -unconstrained_endpoints``) and adds the data pins of
registers that no rising clock edge reaches and the outputs that have no
path, because OpenSTA's list leaves both out. The counts of ``make handoff``
on this layout are listed below. They are the same in both grades and are
quoted in ``build/handoff/README``.

=======  ============  ========  ===============================================================
Mode     Layout tool   OpenSTA   Cause
=======  ============  ========  ===============================================================
func     4             0         ``axi_wstrb[3:0]``, inputs that drive nothing, which the layout
                                 tool counts as endpoints
shift    0             27,848    25,731 data pins of the 12,869 registers behind the 219 clock
                                 gates, and 2,117 endpoints fed only from those registers
capture  0             27,848    the same as shift
=======  ============  ========  ===============================================================

OpenSTA's own list holds 15,521 of the 27,848, and the count adds the rest.

These endpoints stay untimed in OpenSTA because of the clock gates. In the
test modes ``test_mode`` holds the test enable (SE) of every clock gate at 1.
The kit's Liberty of ``ICGx2_ASAP7_75t_R`` gives the gate an unconditional
``CLK`` to ``GCLK`` arc with both edges and conditional arcs that carry the
falling edge alone, one of them under ``(ENA) + (!ENA * SE)``. OpenSTA 3.1.0
disables the unconditional arc when the condition of another arc between the
same pins is true, and with SE at 1 that condition always is. Only the
falling edge then reaches the 12,869 registers, which capture and launch on
the rising edge, so none of them is timed. In the func mode SE is 0, the
condition is unknown and both edges pass. The layout tool and the sign-off
time these registers in every mode, and the hold report of section 9 covers
them. The cause lies in the kit's cell description and in the timer, not in
the block's constraints or views, so the hand-off cannot remove it. A top
that times the test modes of the flat block in OpenSTA 3.1.0 must allow for
it. Later OpenSTA sources keep the unconditional arc when the conditional one
lacks an edge.

3.4 AXI outputs at the top
--------------------------

The timing views leave out the two-cycle exceptions of the AXI ready and
valid outputs (section 1). ``build/handoff/sqf_top_axi.sdc``, a copy of
``constraints/sqf_top_axi.sdc``, gives the top level the same relation on
the block's pins. The top sets ``sqf_instance`` to the block's instance name
and reads the file after its own clocks:

.. code-block:: tcl

   set sqf_instance u_sqf
   source sqf_top_axi.sdc

The file sets a setup multicycle of 2 and a hold multicycle of 1, both with
``-start``, through ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready`` and ``axi_rvalid`` of the instance. It suits a master that
runs on ``clk_core`` and samples the outputs only at the ``clk_cfg`` rising
edges (section 4.2). Without the variable the file stops with an error.

``make top-axi-check`` (``scripts/check_top_axi.tcl``) reads
``sqf_func_slow.lib``, the top of ``tests/top_axi.v`` and its constraints
``tests/top_axi.sdc``, which read the hand-off file, in a fresh OpenSTA
session. The top captures the five outputs and ``cpl_valid`` in registers on
``clk_core`` at 1 GHz. Each AXI output must be captured two core cycles
after its launch, ``cpl_valid`` one cycle after, and every hold check must
stay at the launching edge. ``make top-axi-check-bad`` reads the same top
without the line that reads the hand-off file
(``tests/cases/bad_top_axi_lines_left_out.tcl``), and the check must then
fail. The setup checks of both runs are listed below in ps.

===============  ============  =============  ==========  =============  ==========
Output           Capture with  Required with  Slack with  Required       Slack
                 the lines     the lines      the lines   without them   without them
===============  ============  =============  ==========  =============  ==========
``axi_awready``  2000          1948.23        +1475.13    948.23         +475.13
``axi_wready``   2000          1948.74        +1469.66    948.74         +469.66
``axi_bvalid``   2000          1951.17        +1450.04    951.17         +450.04
``axi_arready``  2000          1948.50        +1454.54    948.50         +454.54
``axi_rvalid``   2000          1948.94        +1473.46    948.94         +473.46
``cpl_valid``    1000          944.37         +476.09     944.37         +476.09
===============  ============  =============  ==========  =============  ==========

Without the lines the five AXI outputs are captured at 1000 ps, one core
cycle, and the check fails on each of them. Hold is checked at the launching
edge in both runs, and with the lines its slack is +419.6 ps at least. The
top's clocks are propagated, so the launch includes the block's own insertion delay
from the view.

4. Clocks
=========

4.1 Insertion delay
-------------------

The top level must deliver each clock edge to its own registers on an
interface at the block's mean arrival of that interface's clock, which is
where the budgets of section 3 count from. The arrivals do not depend on the
grade. They are listed below in ps, from ``make clock-check`` on the flow's
final extraction (the file that is handed off as ``sqf.spef``), which runs at
SS and FF only. The latest pin is the insertion delay, held to 350 ps for
``clk_core`` and 420 ps for ``clk_cfg``. Skew is taken over every clock pin
of the domain, the SRAMs included, and held to 80 ps. The mean at TT is that
of the hand-off constraints (section 3.2), on the same extraction.

============  ======  =====  ==========  ====
Clock         Corner  Mean   Latest pin  Skew
============  ======  =====  ==========  ====
``clk_core``  SS      292.6  320.8       61.5
``clk_core``  TT      225.9
``clk_core``  FF      190.1  211.6       38.8
``clk_cfg``   SS      368.8  379.8       21.0
``clk_cfg``   TT      268.2
``clk_cfg``   FF      213.3  223.0       16.1
``clk_db``    SS      126.3  128.1       4.9
``clk_db``    TT      95.5
``clk_db``    FF      78.8   83.4        5.8
============  ======  =====  ==========  ====

The ``clk_core`` skew covers 14,278 registers and the 10 SRAMs, the
``clk_cfg`` skew 724 registers and the ``clk_db`` skew 410 registers.

The sign-off extracts the layout afresh and reads the committed constraints
on its own extraction, one corner a session. Its clock check also holds the
port skew, the largest offset from the clock's mean of a register on a port
path, to 5% of the clock's period: 50.0 ps for ``clk_core`` at 1 GHz and
55.6 ps at 900 MHz, 100.0 ps for ``clk_cfg`` at 1 GHz and 111.1 ps at
900 MHz, and 100.0 ps for ``clk_db``. Its func means and port skews in the
1 GHz grade of run r55 are listed below in ps. They do not depend on the
period, and the 900 MHz grade's clocks check had not ended in that run.

============  ======  =====  =========
Clock         Corner  Mean   Port skew
============  ======  =====  =========
``clk_core``  SS      309.7  26.8
``clk_core``  TT      244.3  18.6
``clk_core``  FF      209.3  14.3
``clk_cfg``   SS      380.0  10.2
``clk_cfg``   TT      280.5  8.6
``clk_cfg``   FF      226.3  7.7
``clk_db``    SS      125.8  2.9
``clk_db``    TT      95.3   3.7
``clk_db``    FF      78.8   5.4
============  ======  =====  =========

In the shift and capture modes the largest port skew is 38.8 ps, for
``clk_core`` at SS, against a limit of 500 ps.

The ``clk_core`` trunk reaches the output of its second stage
(``clk_core_trunk_1``) at 83.5 ps at SS and 55.9 ps at FF, and the tree
below it takes the rest. The SRAM clock pins lead the register mean by
33.3 ps at most at SS and 17.3 ps at FF, against a limit of 40 ps. Of the
93,233 cells that the clock check counts, 4,501 (4.8%) are SLVT, against a
limit of 32%.

``clk_cfg`` arrives 76.2 ps after ``clk_core`` at SS and 23.2 ps after it at
FF, because it passes the divider register first. The divider register takes
the first trunk net through a buffer of its own and is clocked at 69.7 ps at
SS and 45.7 ps at FF. The specification sets no insertion limit for
``clk_db``.

4.2 AXI4-Lite master and ``cfg_phase``
--------------------------------------

The master of the AXI4-Lite port runs on ``clk_core``. It drives and samples
``axi_*`` only at the core edges that end a cycle in which ``cfg_phase`` is
high, which are the rising edges of ``clk_cfg``. ``cfg_phase`` is low while
the core domain is in reset.

The five ready and valid outputs (``axi_awready``, ``axi_wready``,
``axi_bvalid``, ``axi_arready`` and ``axi_rvalid``) are ``clk_core`` copies
of their config registers. A copy loads only on the core edges on which
``clk_cfg`` rises, and takes there the value that its config register takes
at the same edge. The outputs therefore change together with the ``clk_cfg``
registers and hold for a whole ``clk_cfg`` period. The paths from
``clk_cfg`` into the copies and from the copies to the outputs have two core
cycles, and the func constraints give them multicycle exceptions
(specification, section 10.3). The timing models leave these exceptions out
(section 1), so the top must give the same two-cycle relation to the paths
from the five outputs to the master, which ``sqf_top_axi.sdc`` does
(section 3.4). An RTL assertion, checked in every bench
run, stops the run if an output changes on any other core edge outside reset
and the test modes.

The AXI budgets count from the mean arrival of ``clk_cfg``, not of
``clk_core``. The clock of the master's registers must therefore be balanced
to the ``clk_cfg`` arrival of section 4.1. A master balanced to ``clk_core``
instead launches 99.4 ps (SS) or 40.4 ps (FF) early, which its own minimum
delay must cover for hold, and captures as much early, which the setup
budget of 890 ps loses.

5. Resets
=========

Both reset pins are asynchronous and active low. Each pin is sampled as data
by a two-register synchronizer in each of the two port clock domains, and
every register then takes the synchronized reset as a synchronous reset. A
domain is in reset from the third edge of its clock after its pin falls until
the second edge after the pin rises. Both clocks must run while a reset is
applied, and the outputs are undefined before the first reset has acted.

The minimum low time of each pin is listed below. A pin must stay low for two
periods of the slowest clock that samples it, so that every synchronizer
takes at least one clean sample of the low level, and ``clk_db`` samples
both pins. It is the same in both grades. The minimum was simulated with
each pin held low alone for 4.0 to 8.0 ns at ten ``clk_db`` phases, with
``clk_core`` at 1.0 and 1.111 ns (testbench run ``reset_pulse``). After every
pulse nothing was fetched, both sides of the doorbell FIFO read empty, and
doorbells rung afterwards were taken in full. A shorter pulse that one
synchronizer misses can leave the FIFO's write side in reset until the next
reset. The reset check (``make reset-x``)
holds both pins low for 24 core cycles, and every control output was known
in all 412 cycles that it checked on the routed netlist of this layout.

============  ==============  ===========================  ============
Domain        Pin             Sampled by                   Minimum low
============  ==============  ===========================  ============
core          ``rst_core_n``  ``clk_core``, ``clk_db``     4.0 ns
doorbell      ``rst_db_n``    ``clk_db``, ``clk_core``     4.0 ns
config        none            follows the core reset       none of its own
============  ==============  ===========================  ============

The config domain enters reset with the core domain. ``clk_cfg`` is parked low
during a core reset, and the config reset is held for two ``clk_cfg`` edges
after the core domain leaves reset. With C0 as the last core edge in reset
(the second edge after ``rst_core_n`` rises), the release is listed below.

=========  ============================================================
Core edge  Event at the ports
=========  ============================================================
C0         ``be_retire_ready`` rises
C0 + 1     ``cfg_phase`` rises, the other core ready and valid outputs may
           rise
C0 + 2     ``axi_bresp``, ``axi_rdata`` and ``axi_rresp`` cleared
C0 + 6     AXI ready and valid outputs may rise, with the config registers
C0 + 8     earliest AXI handshake
=========  ============================================================

A reset of one domain alone acts at the ports as listed below.

============  ==================================================================
Reset alone   Ports
============  ==================================================================
core          ``dma_fetch_valid``, ``dma_sqe_ready``, ``be_cmd_valid``,
              ``be_retire_ready``, ``be_purge_valid``, ``cpl_valid`` and
              ``cfg_phase`` are low while the core domain is in reset. The
              five AXI ready and valid outputs are low from the third core
              edge after the pin falls until C0 + 6, and ``axi_bresp``,
              ``axi_rdata`` and ``axi_rresp`` keep their values until C0 + 2.
              ``db_ready`` is low, because the doorbell FIFO is reset as one
              unit, and doorbells still in the FIFO are lost. Every core
              register is cleared, the SQ enable bits included, so firmware
              creates each SQ again before it is fetched from.
doorbell      ``db_ready`` is low until the fourth ``clk_db`` edge after the pin
              rises, and doorbells still in the FIFO are lost and never popped
              again. No other port changes.
============  ==================================================================

In the function mode ``scan_out`` shows the last flop of each scan chain
and carries no function. Which flops end the chains depends on the stitching
of the layout. On this layout none of them is cleared by the doorbell reset,
and chain 15 ends at a doorbell FIFO entry, which is written only by a
doorbell that the FIFO accepts.

Tags and commands in flight are lost on both sides of a core reset, so the
host DMA and the back end must take the same reset as ``rst_core_n``.

6. Supply
=========

6.1 Grid and pins
-----------------

The block has one supply, VDD with VSS. Its pins are 11 straps of each net on
M9, 1.6 um wide, running north to south from y = 2.151 to 160.389 um. VSS and
VDD alternate every 10.8 um. The pins are those of release 1.2. The grid
beneath them is listed below, with the pitch between two straps of one net.

=====  =========  ========  ===================================================
Layer  Width um   Pitch um  Use
=====  =========  ========  ===================================================
M1     0.018      0.54      rails along the rows
M2     0.018      0.54      rails along the rows
M5     0.12       5.4       straps, also across the SRAMs' M4 supply pins
M6     0.288      5.4       straps
M7     0.544      10.8      straps
M8     1.6        10.8      straps, twice as many as on M9
M9     1.6        21.6      straps, the block's supply pins
=====  =========  ========  ===================================================

M8 has half the pitch of release 1.2 (10.8 against 21.6 um), which lowers the
block's own drop (section 6.3). M8 carries supply alone and lies under the
abstract's obstruction, so the change costs no signal track and is not
visible at the top. M1 to M7 and M9 are those of release 1.2.

The strap centres are listed below in um from the die's west edge, for the
block placed without rotation or mirroring. The list is that of the abstract
check on ``sqf.lef`` of this layout.

=====  ===================================================================
Net    Centre x of each M9 strap
=====  ===================================================================
VSS    6.16 + 21.6 k for k = 0 to 10 (6.16, 27.76, ... 222.16)
VDD    16.96 + 21.6 k for k = 0 to 10 (16.96, 38.56, ... 232.96)
=====  ===================================================================

6.2 The top's M9 over the block
-------------------------------

The abstract leaves M9 free of obstruction, so the top's own M9 straps can
cross the block and join its pins. Over the die the top keeps to the rules
below.

* Its VDD and VSS straps lie on the centres of the table above, 1.6 um
  wide, each on the strap of its own net, at a pitch of 21.6 um for each
  net. They may run the full height of the die and beyond, and join the
  block's straps where they overlap them. For a block mirrored about its
  north-south axis the centres become 241.38 - x.
* No other M9 shape of the top comes within 1.0 um of a strap, which is the
  kit's M9 spacing for a 1.6 um wire with a parallel run over 1.8 um. A strap
  of the top at any other position is such a shape.
* No V8 cut lies over the die, because M8 beneath is the block's own grid and
  is obstructed in the abstract.
* The top may feed the straps from above, through V9 from its Pad layer,
  which the abstract does not obstruct.

M1 to M8 are obstructed over the whole die, so the top routes nothing else
across the block (section 8). The rules are those of release 1.2 and the
same in both grades.

6.3 Power and IR drop
---------------------

The sign-off's power runs the workload on the routed netlist in the func mode
at TT with the extracted parasitics, with ``clk_core`` at the grade's period.
It counts each SRAM's power twice: the power of the SRAM's Liberty view at
the workload's activity, and the specification's 2.0 mW for each
``fakeram_256x64`` and 3.0 mW for each ``fakeram7_64x256`` added to each
instance on top of it. The breakdown of the 1 GHz grade (run r55) is listed
below in mW.

=====================================================  =======
Part                                                   Power
=====================================================  =======
Registers (sequential cells)                           6.40
Logic (combinational cells)                            5.06
Clock network (clock buffers and gates)                4.26
SRAMs, power of their Liberty views                    28.50
SRAMs, the specification's figure (6 x 2.0 + 4 x 3.0)  24.00
Total of the sign-off                                  68.22
=====================================================  =======

The registers, logic and clock network take 15.72 mW, against a goal of
18.3 mW. Each SRAM's Liberty view gives between 2.819 and 2.930 mW at the
workload, nearly all of it internal power (2.690 to 2.712 mW), and a leakage
of 0.129 mW. The block's power with the SRAMs at the specification's figure
alone is the total less the Liberty share, 68.22 - 28.50 = 39.7 mW, and that
is the figure for the top's power budget. Of it, 0.177 mW is the leakage of
the standard cells and the clock network (the sign-off's 1.466 mW of leakage
less the SRAMs' 1.289 mW).

The 900 MHz grade runs the same workload with ``clk_core`` at 1.112 ns,
against the grade's period of 1.111 ns (run r55). Its breakdown is listed
below in mW.

=====================================================  =======
Part                                                   Power
=====================================================  =======
Registers (sequential cells)                           5.76
Logic (combinational cells)                            4.56
Clock network (clock buffers and gates)                3.84
SRAMs, power of their Liberty views                    25.76
SRAMs, the specification's figure (6 x 2.0 + 4 x 3.0)  24.00
Total of the sign-off                                  63.92
=====================================================  =======

The registers, logic and clock network take 14.16 mW, against a goal of
16.5 mW. With the specification's SRAM figure alone the 900 MHz grade takes
63.92 - 25.76 = 38.2 mW.

The static IR drop limit of 2% per rail covers the drop from the top's supply
to the block's cells, so the two levels share it. In the 1 GHz grade the
block's share is 1.0% per rail, and the top keeps the other 1.0%. The
sign-off of run r55 measured the block's drop at its own power, which counts
each SRAM twice, with ideal supplies at the 11 M9 straps of each net: 0.762%
on VDD and 0.726% on VSS. At the power of the top's budget the drop is lower,
and a drop at that power was not computed. At 900 MHz the same run measured
0.719% on VDD and 0.685% on VSS against that grade's 2%. The block
draws less current from the same grid at 900 MHz, so the split of the 1 GHz
grade covers that grade too, and the top keeps to 1.0% per rail in both
grades.

7. Test
=======

The block is full scan. Every flop is a scan flop of the kit, and the chains
are stitched in the layout by place and ordered by clock leaf. The test
modes and the chains are the same in both grades. The chains of this layout,
from ``scan_chains.txt`` of the flow, are listed below.

==================================  ============  ===============  ======================
Chains                              Clock         Length in flops  Bits at ``scan_out``
==================================  ============  ===============  ======================
0, 5, 10                            ``clk_core``  1001 each        inverted
1 to 4, 6 to 9, 11 to 14            ``clk_core``  1000 each        unchanged
15                                  ``clk_db``    410              unchanged
==================================  ============  ===============  ======================

Chains 0 to 14 hold the core and config registers, because the test
multiplexer clocks the config domain from ``clk_core`` in test mode. Chain 15
holds the ``clk_db`` registers. The stitching keeps the two stages of a
synchronizer together, first stage ahead, so no chain ends on the first stage
of a synchronizer. The ``clk_cfg`` divider register is clocked far ahead of
the ``clk_core`` mean (section 4.1), so it never heads or ends a chain,
where it would sit on a port path of ``scan_in`` or ``scan_out``. The block
has 15,413 scan flops.

The kit's scan flops (``SDFHx1`` to ``SDFHx4``) have only the inverting
output QN, so a bit is inverted once at every flop that it passes. The flop
at position k from ``scan_in`` holds the shifted-in bit inverted k - 1 times,
and a chain delivers its bits at ``scan_out`` inverted when its length is
odd, as the table gives. Test patterns must take this polarity.

The shift sequence is listed below.

* Hold ``rst_core_n`` and ``rst_db_n`` high, and set ``test_mode`` and
  ``scan_en`` to 1.
* Pulse ``clk_core`` and ``clk_db`` together at up to 100 MHz. Each
  ``scan_in`` must settle within 4.0 ns after the clock reaches the block's
  registers (section 3), and each ``scan_out`` may be sampled up to 4.0 ns
  before the next edge.
* A bit reaches ``scan_out`` after as many edges as its chain has flops, so
  1001 edges load or unload every chain, chain 15 after 410.

Each load is followed by a capture cycle, as listed below.

* Keep ``test_mode`` at 1 and both resets high, and set ``scan_en`` to 0.
* Pulse ``clk_core`` or ``clk_db`` once, at most at 100 MHz. Every flop of
  that domain then takes its functional input, the config registers on
  ``clk_core`` through the test multiplexer. The two clocks are asynchronous
  in capture as in function, so a pattern pulses them at separate times
  where it captures across the doorbell crossing.
* Set ``scan_en`` to 1 again and unload while the next pattern is loaded.

The capture mode (``sqf_capture.sdc``) times these cycles at 10 ns with the
port budgets of section 3. Its setup and hold slacks are given in section 9.
Because the resets stay high, the patterns reach the reset logic only through
the synchronizer flops, and a fault on a reset pin's path ahead of the first
synchronizer stage is not tested. The patterns are stuck-at patterns.
At-speed (transition) capture is not timed and not supported, because the
config domain would then run at the core rate through the test multiplexer,
twice the rate that its paths are timed for in function.

Leaving test mode, the registers hold the last pattern, so the top resets
both domains before function mode. ``make scan-shift`` flushed 96 bits
through every chain of the routed netlist of this layout with this polarity,
and all 16 chains passed.

8. Routing over the Block
=========================

The abstract obstructs M1 to M8 over the whole die, and the implant layers
(LVT, RVT and SLVT, N and P) with them. M9 holds only the supply pins of
section 6 and has no obstruction, and neither has any cut layer. The top
therefore routes no signal across the block below M9, and joins the block's
supply only through the M9 pins, with the straps and keep-offs of section
6.2. The abstract check (``scripts/check_abstract.tcl``), which ``make
handoff`` runs on the written LEF and which fails on an M9 obstruction
(``make abstract-check-bad``), read the obstructions and pins listed below.
The abstract is the same file as that of release 1.2.1.

==============================  =====================================================
Layer                           In the abstract
==============================  =====================================================
LVTN, LVTP, RVTN, RVTP,         one obstruction over the whole die each
SLVTN, SLVTP
M1 to M8                        one obstruction over the whole die each
M4, M5, M6                      signal pins at the west, east and south edges
M9                              11 VDD and 11 VSS pins, 1.6 um wide, pitch 21.6 um,
                                y from 2.151 to 160.389 um; no obstruction
==============================  =====================================================

Inside the block, signals are routed on M2 to M7 and clocks from M4 up, and
M8 and M9 carry the supply grid alone.

9. Hold Margins
===============

A flat timing run at the top sees the block's hold paths as the block's own
timing saw them, plus whatever the top adds at the ports. ``make hold-report``
(``scripts/hold_classes.tcl``) times the routed database at FF with
``sqf.spef`` and the committed constraints of each mode, and writes the worst
hold slack of each class of path to ``build/checks/hold_classes_MODE.log``.
Hold does not depend on the clock period, so the figures hold in both grades,
and the reads of section 3.2 give the same worst hold in both. The func
mode's figures are listed below in ps, with the 8 ps hold uncertainty taken.

======================  =====  ============  ============================================================================================================================
Class                   Slack  Clock         Worst endpoint, from its startpoint
======================  =====  ============  ============================================================================================================================
Input port to register  13.9   ``clk_db``    ``u_doorbell_fifo/g_entry[8].entry[23]$_DFF_P_/D`` from ``db_sq[7]``
Register to output      25.5   ``clk_core``  ``dma_fetch_addr[2]`` from ``u_ring_walker/dma_fetch_addr[2]$_DFF_P_``
Into an SRAM pin        19.1   ``clk_core``  ``u_staging/u_bank1_lo/u_ram/wd_in[252]`` from ``u_intake/s2_data_q[252]$_DFF_P_``
Register to data input  15.6   ``clk_cfg``   ``u_config/sq_command_base[32]$_DFF_P_/D`` from ``u_config/sq_base_hi[12]$_DFF_P_``
Register to scan input  11.5   ``clk_cfg``   ``u_config/axi_bresp[1]$_SDFFE_PP0P_/SI`` from ``u_config/axi_bresp[0]$_SDFFE_PP0P_``
======================  =====  ============  ============================================================================================================================

The port classes assume a top register clocked exactly at the block's mean
arrival with no delay of its own. An input stays met in a flat run while the
top's launching register is clocked no more than 13.9 ps plus its own
clock-to-pin minimum before that arrival. The worst input is ``db_sq[7]`` of
the doorbell port, so the doorbell source's registers must be balanced closely
to the ``clk_db`` arrival of section 4.1. An output stays met while the top's
capturing register is clocked no more than 25.5 ps plus its own
pin-to-register minimum, less its hold time, after it. The inner classes
leave 19.1 ps into the SRAMs and 11.5 ps between registers for whatever a
flat run's own extraction or derates take. The worst register-to-register
path ends on a scan input (SI), which the timer checks in every mode,
whatever ``scan_en`` is.

In the sign-off of run r55 the worst func hold at FF is +10.9 ps in both
grades, on its own extraction, on the register-to-scan path of the table
above (``u_config/axi_bresp[0]`` to the scan input of
``u_config/axi_bresp[1]``). Flat timing at the top can read hold inside a
block a few ps worse than the block's own run, from its own extraction and
the loads at the ports, and the 10.9 ps are what the block leaves for
that.

In the shift and capture modes the config registers take ``clk_core``
through the test multiplexer, so paths between the core and config domains
have other clock arrivals than in func. The hold report gives the same
worst figures in both test modes, listed below in ps.

======================  =====  ============  =======================================================================================================
Class                   Slack  Clock         Worst endpoint, from its startpoint
======================  =====  ============  =======================================================================================================
Input port to register  13.9   ``clk_db``    ``u_doorbell_fifo/g_entry[8].entry[23]$_DFF_P_/D`` from ``db_sq[7]``
Register to output      26.2   ``clk_core``  ``dma_fetch_addr[2]`` from ``u_ring_walker/dma_fetch_addr[2]$_DFF_P_``
Into an SRAM pin        19.1   ``clk_core``  ``u_staging/u_bank1_lo/u_ram/wd_in[252]`` from ``u_intake/s2_data_q[252]$_DFF_P_``
Register to data input  15.6   ``clk_core``  ``u_config/sq_command_base[32]$_DFF_P_/D`` from ``u_config/sq_base_hi[12]$_DFF_P_``
Register to scan input  11.5   ``clk_core``  ``u_config/axi_bresp[1]$_SDFFE_PP0P_/SI`` from ``u_config/axi_bresp[0]$_SDFFE_PP0P_``
======================  =====  ============  =======================================================================================================

The two test modes time the same paths, because the scan flop's checks on
its data and scan inputs do not depend on ``scan_en`` in the timer. In the
sign-off their worst hold at FF is +10.9 ps in both grades, on the same
register-to-scan path as in func.

The sign-off's slacks of run r55 in both grades are listed below in ps, on
its own extraction.

=======  =======  ========  ========  ========  =======  =======  =======
Mode     Grade    Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=======  =======  ========  ========  ========  =======  =======  =======
func     1 GHz    +30.9     +149.8    +194.8    +23.1    +18.0    +10.9
func     900 MHz  +141.9    +260.8    +305.7    +23.1    +18.0    +10.9
shift    1 GHz    +444.3    +625.2    +722.7    +29.8    +18.0    +10.9
shift    900 MHz  +555.3    +736.2    +833.7    +29.8    +18.0    +10.9
capture  1 GHz    +444.3    +625.2    +722.7    +29.8    +18.0    +10.9
capture  900 MHz  +555.3    +736.2    +833.7    +29.8    +18.0    +10.9
=======  =======  ========  ========  ========  =======  =======  =======

The worst func setup path at SS lies in the dispatch unit in both grades,
from ``u_dispatch/purge_handshake_tag[5]`` to ``u_dispatch/be_purge_tag[0]``.
Setup in the test modes is set by the bounded doorbell crossing, which keeps
the func mode's bound of one core period, so the test modes gain the 111 ps
of the longer period at 900 MHz as well.

10. Changes from Release 1.2
============================

Nothing changes at the pins. The floorplan check (``make check-floorplan``)
compares the placed block with the lists of release 1.2, and found the 1,390
pins (1,368 signal pins and 22 supply straps) and the 22 M9 straps in the
same places, with none that differ. The outline, the macros and their
places and the port cycles are those of release 1.2 as well, and the
abstract is that of release 1.2.1. The differences that remain are listed
below.

==========================  ==================================  ===================================================
Item                        Release 1.2                         Release 2.4
==========================  ==================================  ===================================================
``clk_core``, ``clk_cfg``   1111 and 2222 ps                    1000 and 2000 ps, or 1111 and 2222 ps in the
                                                                900 MHz grade (section 3.1)
Port budgets                those of section 3.1                the same in ps, so the block keeps 111 ps less of
                                                                each core period at 1 GHz
Reset and crossing bound    1111 ps                             1000 ps at 1 GHz, 1111 ps at 900 MHz
AXI ready and valid         change one core edge after a        change at the rising edge of ``clk_cfg`` with the
outputs                     rising edge of ``clk_cfg``, first   config registers, first at C0 + 6, timed over two
                            at C0 + 7 after a core reset        core cycles (sections 4.2 and 5)
``db_ready`` after a        low until both domains are out      low until the fourth ``clk_db`` edge after
doorbell reset              of reset                            ``rst_db_n`` rises, and the doorbells lost at the
                                                                reset are never popped (section 5)
Refused fetch               the search pointer passes the SQ    the fetch keeps its place whatever the reason of
                            at its pick                         the refusal and however slowly tags come back. It
                                                                holds the pipeline or sends the search pointer
                                                                back to just before its SQ, and no fetch is
                                                                loaded ahead of it (specification, section 4.1)
Urgent fetch of a second    moves the search pointer to its     leaves the search pointer where it is, so the SQs
half                        SQ                                  after it keep their turns (specification,
                                                                section 4.1)
Completion room while       room for every command in intake    10 entries more than otherwise (specification,
the purge fence is armed    and the new one                     section 4.5)
Abort of an SQ with a       the fence is not held for the       the fence is held until the second half has met
waiting first half          first half                          it (specification, section 4.5)
Clock gates for power       none                                96, at the context table's tag states, the
                                                                completion and ready queue entries and the
                                                                first-half flags
M8 supply straps            pitch 21.6 um                       pitch 10.8 um, under the abstract's obstruction
                                                                (section 6.1)
Timing views                of the release 1.2 layout, for      of the release 2.4 layout, one set for both
                            900 MHz                             grades, and hand-off constraints for each grade
Cells in the sign-off       69,793 cells, 14,725 registers      77,807 cells, 15,413 registers (run r55)
                            (run r18)
Scan chains 0 to 14         953 to 964 flops                    1000 and 1001 flops (section 7)
Power of the top's budget   42.2 mW (run r20)                   39.7 mW at 1 GHz, 38.2 mW at 900 MHz (run r55,
                                                                section 6.3)
IR drop, the top's share    1.024% on VDD, 1.109% on VSS        1.0% per rail (section 6.3)
==========================  ==================================  ===================================================

The cell counts leave out buffers and ties, as the sign-off's size check
counts them. The synthesis of release 2.4 at the floorplan has 78,773 cells
of 10,908 um2 (56.9% of the core with the macros), and the placed block
87,846 cells of 12,660 um2 (61.9% with the scan flops, taps and the
placement's repair), by the floorplan check.

11. Unproved Points and Estimates
=================================

Run r55 is the whole sign-off of both grades on this layout with the release
bars, and runs r53 and r54 record its figures. The frozen, antenna, levels
and faults checks do not apply to the block. The 1 GHz grade of r55 passed
the other 30 checks. The 900 MHz grade passed all but the sdc, constrained,
clocks, exceptions, goals and record checks, which had not ended when the
work stopped.

The points below were not proved or not reported on this layout.

* The clock check runs at SS and FF only, so section 4.1 gives the mean
  arrival at TT from the hand-off constraints alone, and no latest pin or
  skew at TT.
* OpenSTA 3.1.0 leaves the 12,869 registers behind the clock gates untimed
  in the test modes of the hand-off, 27,848 endpoints in each test mode and
  grade, because of the kit's clock gate description (section 3.3). Only the
  layout tool and the sign-off time them.
* OpenSTA's own list of unconstrained endpoints holds 15,521 of those
  27,848. The rest are counted by ``scripts/check_sdc.tcl`` from the clock
  arrivals and the output paths. Inputs are not counted themselves, only the
  endpoints that they feed (section 3.3).
* The ``clk_db`` reference register of the test modes lies up to 2.62 ps
  from the mean (before it at SS, after it at FF), so the hand-off reads the
  test modes' ``clk_db`` port paths up to that much away from the budgets of
  section 3.1 (section 3.2).
* The lines of ``sqf_top_axi.sdc`` were read only in OpenSTA, on the func
  model at SS and a top of six registers (section 3.4), not in another timer
  or at TT and FF.
* The IR drop at the power of the top's budget was not computed in either
  grade (section 6.3).

The figures that rest on estimates are listed below.

* The SRAM Liberty views of the release are characterized at the typical
  corner only, and the same view serves at SS, TT and FF. Paths into and out
  of the SRAMs, the SRAM clock lead and the hold margins into SRAM pins
  therefore carry a derate of 10% instead of measured corners.
* The SRAMs' power is that of their Liberty views and the specification's
  figure together in the sign-off's total and in its IR drop, and the
  specification's figure alone in the top's budget (section 6.3). Neither
  rests on a characterized SRAM, so the block's power and its IR drop are
  estimates.
* The activity of the power runs comes from a simulation without cell
  delays, so glitch power is left out.
* The timing models are held only to the committed copies. No top-level run
  has used them yet, and no model of the test modes exists at TT.
