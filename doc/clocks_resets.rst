Clock and reset plan
====================

The unit runs from one 25 MHz board oscillator and the receive clocks of its PHYs. One PLL makes the core and transmit clocks, and every other clock comes in on a pin. Every crossing between clocks goes through a Gray-coded FIFO, a toggle with held data, or a synchronizer with a filter.

Clocks
------

=================  ==============================  ====================  ==========================
clock              source                          frequency             pin or site
=================  ==============================  ====================  ==========================
ref_clk            board oscillator                25 MHz +/- 100 ppm    A2 (ULC_GPLL1T_IN)
tx_clk             PLL CLKOP                       125 MHz               EHXPLL_UL, X1/Y4
tx_clk90           PLL CLKOS                       125 MHz, +90 degrees  EHXPLL_UL
core_clk           PLL CLKOS2                      100 MHz               EHXPLL_UL
feed rx clocks     feed PHY RXC                    125 MHz +/- 100 ppm   N6, K4 (PCLKT7_0, PCLKT7_1)
subscriber rx      subscriber PHY RXC              125 MHz at 1000 Mb/s  banks 6, 2 and 3
qspi_sclk          BMC                             up to 25 MHz          D13 (PCLKT1_0)
MDC                core_clk, enable every 42       2.38 MHz              registered output, no net
=================  ==============================  ====================  ==========================

We set the PLL by hand, because ecppll picks a 625 MHz VCO and gives 104.2 MHz for the core. The figures are those in rtl/clock/mdf_clocks.sv.

=============  =====  ======  ============================================
PLL setting    value  output  result
=============  =====  ======  ============================================
CLKI_DIV       1
CLKFB_DIV      5              feedback from CLKOP, VCO 25 x 5 x 4 = 500 MHz
CLKOP_DIV      4      CLKOP   125 MHz, CPHASE 3, the phase reference
CLKOS_DIV      4      CLKOS   125 MHz, CPHASE 4, one VCO cycle (2 ns) after CLKOP
CLKOS2_DIV     5      CLKOS2  100 MHz, CPHASE 4, see below
=============  =====  ======  ============================================

Each output divider starts CPHASE VCO cycles plus FPHASE eighths of a VCO cycle after a reference common to all four outputs, so a larger setting delays the output. The loop aligns the feedback output (CLKOP) with CLKI, so an output's phase is the difference between its setting and CLKOP's. This is the convention of Project Trellis, tool ecppll (ECP5 PLL configuration calculator), in its secondary output calculation, which sets CPHASE to the primary output's CPHASE plus the wanted delay in whole VCO cycles and FPHASE to the remaining eighths. The vendor's sysCLOCK PLL/DLL Design and Usage Guide was not available to us, and no board has confirmed the convention.

- tx_clk90 rises one VCO cycle (2.0 ns, 90 degrees of 125 MHz) after tx_clk. At the subscriber TX pins TXC therefore rises 2.0 ns after the data launched on the same tx_clk edge changes, and falls 2.0 ns after the second half of the byte changes, before the skews of the I/O timing budget. This holds under the other convention in use (zero phase at CPHASE = DIV - 1) as well, because CLKOP and CLKOS share DIV 4, so the settings stand.
- core_clk rises 2 ns after a coinciding tx_clk edge under this convention, where the DIV - 1 convention would align the two. Nothing depends on it, because the two clocks are treated as asynchronous.

The simulation model of the PLL follows the same convention.

The loop filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are the values in common use with this PLL under nextpnr. They are not documented by the vendor, so lock is checked in every routed run and on the first boards.

tx_clk and core_clk come from one VCO, so their edges repeat in a fixed pattern every 40 ns, in which some edges fall within 2 ns of each other. We treat the two as asynchronous, so every path between them crosses through a FIFO.

The unit uses 15 global clocks of the 16: ref_clk, core_clk, tx_clk, tx_clk90, two feed receive clocks, eight subscriber receive clocks and qspi_sclk. The pin-fit run (tests/cases/pins/pin_fit.py) promotes exactly these 15. If a later change needs a 16th, the subscriber receive clocks can move to local routing, because they carry link status only.

Crossings
---------

Every crossing is one row below. The kinds are:

- gray: a Gray-coded pointer through two flops (the FIFO and ring pointers, the receive cycle count);
- bundle: a toggle through two flops and a word held from the toggle until the next handshake;
- toggle: a single toggle through two flops;
- level: a slow level through two flops, the in-band status also through a filter that takes a value after 16 steady core cycles;
- reset: asynchronous assertion, with release through the two flops of mdf_reset_sync or at a time when the flop already holds its reset value.

================  ================  ================================  ======  =================================================================  =======================================================================  ========
from              to                signal                            kind    source cells                                                       destination cells                                                        bound ns
================  ================  ================================  ======  =================================================================  =======================================================================  ========
``feed_rx_clk*``  ``core_clk``      RX FIFO write pointer             gray    ``*.fifo.wr_*``                                                    ``*.fifo.wr_pointer_sync.*``                                             8.00
``core_clk``      ``feed_rx_clk*``  RX FIFO read pointer              gray    ``*.fifo.rd_*``                                                    ``*.fifo.rd_pointer_sync.sync_ff*``                                      8.00
``core_clk``      ``tx_clk``        header slot write pointer         gray    ``*.u_repack.slot_write*``                                         ``*.tx_mac.slot_write_sync.*``                                           8.00
``tx_clk``        ``core_clk``      header slot read pointer          gray    ``*.tx_mac.slot_read*``                                            ``*.u_repack.slot_read_sync.*``                                          8.00
``tx_clk``        ``core_clk``      ring read pointer                 gray    ``*.tx_mac.ring_read*``                                            ``*.u_repack.ring_read_sync.*``                                          8.00
``feed_rx_clk*``  ``ref_clk``       receive cycle count               gray    ``*.cycle_gray*``                                                  ``*.cycle_sync.*``                                                       8.00
``qspi_sclk``     ``core_clk``      request toggle and held word      bundle  ``u_host.u_qspi.request_toggle*`` ``u_host.u_qspi.held_*``         ``u_host.toggle_sync_ff1*`` ``u_host.access_*``                          10.00
``qspi_sclk``     ``core_clk``      not-ready and dropped toggles     toggle  ``u_host.u_qspi.*_toggle*``                                        ``u_host.toggle_sync_ff1*``                                              10.00
``core_clk``      ``qspi_sclk``     acknowledge toggle and read word  bundle  ``u_host.*``                                                       ``u_host.*``                                                             10.00
``*_rx_clk*``     ``core_clk``      clock activity toggle             toggle  ``*.clock_watch.activity*``                                        ``*.clock_watch.activity_sync.*``                                        10.00
``*_rx_clk*``     ``core_clk``      RGMII in-band status              level   ``*.inband.*`` ``*.u_status.*``                                    ``*.status_sync.*``                                                      160.00
``tx_clk``        ``core_clk``      flush request (TX in reset)       level   ``*.tx_mac.flush_request*``                                        ``*.u_repack.flush_sync.*``                                              10.00
``tx_clk``        ``core_clk``      transmitter sending level         level   ``*.tx_mac.sending*``                                              ``*.u_repack.sending_sync.*``                                            10.00
``tx_clk``        ``core_clk``      template fault toggle and words   bundle  ``*.u_repack.template_fault_*``                                    ``*.u_repack.template_fault_sync.*`` ``*.u_repack.fault_*``              8.00
``tx_clk``        ``core_clk``      slot fault toggle and slot        bundle  ``*.u_repack.slot_fault_*``                                        ``*.u_repack.slot_fault_sync.*`` ``*.u_repack.fault_slot*``              8.00
``core_clk``      ``tx_clk``        core reset and flush acknowledge  level   ``*.u_repack.core_*``                                              ``*.tx_mac.core_*_sync.*``                                               8.00
``core_clk``      ``ref_clk``       line reset request                level   ``u_monitor.feed*.reset_request*``                                 ``u_monitor.feed*.request_sync.*``                                       40.00
``core_clk``      ``ref_clk``       PHY_RESET bits                    level   ``u_host.u_regs.phy_reset*``                                       ``phy_reset_sync.sync_ff*``                                              40.00
``core_clk``      ``feed_rx_clk*``  line reset                        reset   ``u_monitor.feed*.line_reset_sync.*`` ``*.line_reset_stage_mac*``  ``*.u_rx_mac.*``                                                         8.00
``feed_rx_clk*``  ``core_clk``      receive reset                     reset   ``u_monitor.feed*.rx_reset_sync.*`` ``*.fifo.wr_rst*``             ``*.line_reset_sync.*`` ``*.fifo.rd_reset*`` ``*.rx_reset_watch.*``      10.00
``ref_clk``       ``feed_rx_clk*``  sys_rst, clock out of tolerance   reset   ``u_clocks.sys_rst*`` ``*.rx_reset_sync.*`` ``*.fifo.wr_rst*``     ``*``                                                                    8.00
``ref_clk``       ``sub_rx_clk*``   sys_rst                           reset   ``u_clocks.sys_rst*``                                              ``*``                                                                    8.00
``core_clk``      ``sub_rx_clk*``   clock lost                        reset   ``u_monitor.sub*.clock_lost*`` ``u_monitor.sub*.*_sync.rst_in*``   ``u_monitor.sub*.lost_reset_sync.*`` ``*.u_status.rx_rst*``                  8.00
``ref_clk``       ``core_clk``      sys_rst, lock loss                reset   ``u_clocks.*``                                                     ``u_clocks.*`` ``core_sys_rst*``                                         10.00
``ref_clk``       ``tx_clk``        sys_rst, lock loss, right side    reset   ``u_clocks.*``                                                     ``u_clocks.tx_reset_right_stage*``                                       8.00
``ref_clk``       ``tx_clk``        sys_rst, lock loss                reset   ``u_clocks.*``                                                     ``u_clocks.*``                                                           8.00
``ref_clk``       ``qspi_sclk``     sys_rst                           reset   ``u_clocks.sys_rst*``                                              ``*``                                                                    40.00
``async``         ``core_clk``      PLL LOCK low                      reset   ``u_clocks.pll``                                                   ``u_clocks.*``                                                           10.00
``async``         ``tx_clk``        PLL LOCK low, right side          reset   ``u_clocks.pll``                                                   ``u_clocks.tx_reset_right_stage*``                                       8.00
``async``         ``tx_clk``        PLL LOCK low                      reset   ``u_clocks.pll``                                                   ``u_clocks.*``                                                           8.00
``async``         ``ref_clk``       PLL LOCK                          level   ``u_clocks.pll``                                                   ``u_clocks.lock_sync.*``                                                 40.00
``async``         ``ref_clk``       host_reset_n pin                  level   ``host_reset_n``                                                   ``u_clocks.host_reset_sync.*``                                           40.00
``async``         ``core_clk``      MDIO read data pins               level   ``mdio*``                                                          ``u_host.u_mdio.mdio_sync_ff1*``                                         10.00
================  ================  ================================  ======  =================================================================  =======================================================================  ========

The bounds follow from the scheme and the clock periods in syn/clocks.tsv:

- A gray row bounds the spread of one pointer, the latest arrival of any bit at its first synchronizer flop less the earliest, by one period of the faster clock. The pointer moves at most once per source period and is sampled once per destination period, so at most one bit is in flight at a sample.
- A bundle row bounds the same spread over the word and its toggle by one period of the faster clock. The toggle spends at least one destination period in the two flops before the word is taken, so the word is stable by then.
- Toggle, level and reset rows bound the latest arrival at the first flop by one destination period, so the crossing adds at most one cycle to the latency that the handshakes, timeouts and reset sequence assume. The in-band status rows take 160 ns, the 16 core cycles of the filter.
- A row from async starts at a pin or at the PLL LOCK output, which belong to no clock.

``make pnr`` and ``make pnr-seeds`` run scripts/cdc_check.py on each routed run. It traces every path from a flip-flop, block RAM port or I/O register through LUTs and carry cells to a register input in another clock, and names each clock by its source (PLL output or pin) behind the global buffers. The cell patterns are matched against a cell's name and the names of the nets it drives, and a path takes the first row whose clocks and cells match it. The figures are nextpnr's arrival times at the endpoint from its detailed timing report, so they contain the clock-to-output of the source register, the LUT and carry delays and the routing (0.46 ns clock-to-output and 0.21 ns per LUT at speed grade 7). The check fails on a crossing that matches no row, a row that matches no path, a figure above its bound, a gray or bundle bound above one period of the faster clock, and a missing file or report section.

Some limits of the check should be kept in mind:

- nextpnr lists every launch clock's arrival at an input but does not say which is which, so an input reached from several clocks (a reset OR, a read multiplexer) is taken at the widest of them. Such rows are marked with an asterisk. The check fails when the number of arrivals differs from the number of launch clocks that it traces, with every pin counted as one async clock.
- nextpnr has no timing model for the PLL LOCK output and starts no path there. syn/lock_delays.py runs after routing (syn/pnr.sh passes it as a post-route script) and writes the arrival of LOCK at every register input it reaches, as the sum of the routed net delays and 0.401 ns for each LUT on the way, the largest cell delay in the critical paths of the routed runs. The check takes the three LOCK rows' figures from that file and fails if it is missing or lacks an input.
- A path from an input pin is a crossing only when a row names the pin. Every other input is timed by its budget in doc/io_timing.rst.
- The patterns use the names that synthesis gives, which can change with the RTL. A renamed cell shows up as an unmatched crossing or an empty row, unless a broader pattern further down takes it (the reset rows take any destination).
- The reset rows from ref_clk into core_clk and tx_clk end at the synchronizers and reset copies in u_clocks (synthesis names the last flop of the settings synchronizer after its net, core_sys_rst), so a flop of either clock reset straight from sys_rst shows up as an unmatched crossing. The QSPI clock domain is the one domain released straight from sys_rst (see Resets).

A held word must be stable before the synchronized toggle is seen. Every counter is kept in the core clock and counts events that have already crossed, so no counter value crosses a clock, except the receive cycle count, which crosses into ref_clk in Gray code for the frequency check.

The RX FIFO and the ring FIFOs reset both sides when either side is reset. A pointer cleared on one side alone would jump by many Gray steps at once and could be sampled torn.

The activity toggle changes every 32 ns on a 125 MHz clock, more than three core periods, so no toggle is lost. The sending level of a transmit MAC holds only its port's heartbeat count, so a synchronizer flop that resolves a cycle early or late moves the restart of the count by that cycle and nothing else. The level stays high for at least 72 tx_clk cycles and low for at least the 12 of the interframe gap, and while it is low between two frames the next one is still counted in the port's queue. The in-band status bits cross separately, so the filter takes a new value only after every bit has held still for 16 core cycles.

Multicycle and false paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr ignores set_false_path, and the LPF declares no exception. Paths between asynchronous clocks are cut only by the structures above, and nextpnr reports them as cross-domain paths, which we do not use for sign-off. The bounds in the crossing table are checked on the routed netlist instead. A multicycle path inside one clock needs a proof or a testbench assertion before it is relied on, and none is used at present.

Resets
------

================  ==========================================  ===========================  ==============================
domain            sources                                     assertion                    release
================  ==========================================  ===========================  ==============================
ref_clk           power-on counter, host_reset_n              synchronous in ref_clk       after 2^10 ref_clk cycles
                                                                                           (41 us) with host_reset_n high
core_clk          sys_rst, PLL lock loss                      asynchronous                 two flops in core_clk and the
                                                                                           unit's reset copy (three
                                                                                           edges), after lock has held
                                                                                           2^8 ref_clk cycles (10 us)
core_clk host     sys_rst                                     asynchronous                 two flops in core_clk
settings, feed                                                                             (core_sys_rst)
tap control
tx_clk, tx_clk90  sys_rst, PLL lock loss                      asynchronous                 two flops in tx_clk on the
                                                                                           unit's side of the die, a
                                                                                           stage and the unit's reset
                                                                                           copy (four edges), as core
feed rx_clk       sys_rst, receive clock lost or out of       asynchronous                 two flops in rx_clk, after the
                  tolerance, in-band link down                                             clock is in tolerance for
                                                                                           100 us
subscriber rx     sys_rst, receive clock lost                 asynchronous, the clock      two flops in the port's clock
                                                              loss from a core_clk flop    once it runs
qspi_sclk         sys_rst                                     asynchronous                 asynchronous
SCLK bit counter  CS_N high                                   asynchronous                 CS_N low, at least 20 ns
                                                                                           before the first SCLK edge
PHY reset         configuration, sys_rst                      asynchronous, held from      2^18 ref_clk cycles (10.49 ms)
outputs                                                       configuration                after sys_rst, then PHY_RESET
================  ==========================================  ===========================  ==============================

sys_rst is the power-on counter's output and is asserted for every domain. host_reset_n passes two ref_clk flops and restarts the power-on counter, so a host reset lasts at least 41 us after the pin is released. There is no reset before the power-on counter, which starts from the value loaded by configuration.

The host settings, table staging, errors and the core side of the host handshake (3,370 flip-flops in release 1.1) keep their values through a lock loss, so they are reset by sys_rst alone. They take it through their own synchronizer in core_clk (core_sys_rst in u_clocks) and leave reset on the second core_clk edge after sys_rst ends, timed against core_clk like every other flop of the domain. The core reset is released at least 2^8 ref_clk cycles later, so nothing writes them before they have left reset.

The delay control of each feed line takes core_sys_rst too. It keeps its tap count and target through a core reset, so a lock loss moves no receive tap, and a board whose counts are far from 45 keeps receiving on both lines when the core returns. A system reset reloads the DELAYF cells to 45 taps with the FEED_RX_DELAY register.

The transmit reset has two synchronizers, one for the feed TX and ports 0 to 3 and one for ports 4 to 7 on the right side of the die (tx_reset_right_stage in u_clocks). The release of each side then starts from a flop of its own, which the placer puts between the PLL's corner and that side's stages, instead of from one flop beside the PLL that serves both sides. The two synchronizers can release a cycle apart, which the ports tolerate because each leaves its TX reset on its own.

The QSPI clock domain leaves reset asynchronously, because SCLK runs only during a transfer and a synchronous release would spend the first edges of the first command. A transfer while host_reset_n is low or within 41 us after it is lost, and one in the next 10 us or so meets the core reset, so the BMC polls ID until the unit answers before it starts (interface, reset table). A transfer that straddles the release of the QSPI reset is not defined, and the poll discards it.

What a reset of each domain alone does and keeps is given in the specification, section Resets, and the outcome for a host access is in the interface, section Requests that meet.

Link monitor outputs
~~~~~~~~~~~~~~~~~~~~

The link monitor's core-domain outputs are read by units all over the die, so each reading unit takes them through its own register (a flop whose name contains ``stage``, kept by synthesis). Every path from the monitor to a unit is then a bare route, and the logic behind it starts at the unit's own flop.

- ``line_up``, the subscriber link status, speed and duplex, the line-down counts and the three events reach the arbiter, the host bus and the repack units one core cycle after the monitor changes them.
- The line reset copies for each RX MAC and parser are asserted asynchronously with ``line_reset`` and released one core cycle after it. The FIFO read side leaves the line reset two cycles after the parser, through its own synchronizer, which is harmless because the FIFO is empty then.
- The line state inside the monitor reads the receive reset through two core flops instead of ``line_reset``, because ``line_reset`` asserts asynchronously and its fanout could see it in different cycles.
- A subscriber port whose receive clock is declared stopped resets its in-band status in the port's clock and its status filter in core_clk. Both resets are asserted from the flop ``clock_lost``, one cycle after the stall flag, because the flag is a compare of the idle count and could glitch. The clock-lost reset has its own two flops in the port's clock, released once the clock runs, and is ORed there with the sys_rst synchronizer's output, so no gate sits between sys_rst and its flops. The filter's clock-lost reset is released by two core flops and ORed with the core reset. The clock activity detector has a reset synchronizer of its own from sys_rst alone, so it keeps counting through the stop and sees the clock return.
- After a core reset a subscriber port's activity detector counts a toggle only from its fourth core edge, once its synchronizer and its last-value flop both carry the toggle's level, and the port shows no link, speed or duplex until one toggle. A core reset leaves the port's in-band status in its own clock, so a clock that stopped shortly before or during the reset would otherwise pass that status until the stall timeout. A feed line needs no such flag, because the core reset also resets its receive side and in-band status.
- The stall flags are registered, and the clock activity timeouts are set one cycle shorter to match, so a feed line is still declared down 32 core cycles after its last activity toggle. A subscriber port's link status leaves the monitor from a flop, so a port sees an in-band status change two cycles later than before and a stopped clock one cycle later.

PHY reset outputs
~~~~~~~~~~~~~~~~~

The four PHY reset outputs, one for each group of the ten PHYs, are driven from ref_clk flops, which configuration loads with the held state. A counter of 2^18 ref_clk cycles starts when sys_rst ends, and a new sys_rst sets the flops at once and restarts it. Once the count ends each flop follows its PHY_RESET bit, which crosses from core_clk through two ref_clk flops (the PHY_RESET row of the crossing table). Neither the PLL nor the core reset reaches these flops, so a lock loss, with core_clk running or stopped, does not reset the PHYs. The hold time and what the BMC must observe are given in the specification, section PHY resets.

Simulation shortens the hold through the top-level parameter PHY_HOLD_LOG2, whose default is the specified 18. The testbench sets 10 and the four-state run sets 9 on a netlist synthesized for it.
