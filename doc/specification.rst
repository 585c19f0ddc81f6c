=========================
Marcy-RFDAC specification
=========================

Marcy-RFDAC generates the unary cell codes and trim words for the eight RF-DACs
of a massive-MIMO transmitter. Each channel takes one pair of 16-bit I and Q
samples every third core cycle, interpolates by three, corrects IQ imbalance
and droop in a complex FIR, requantizes each rail to a signed 6-bit code in a
fifth-order error-feedback delta-sigma modulator, and rotates each magnitude
across 31 unary cells by data-weighted averaging. A lookup indexed by both
magnitudes adds two 16-bit trim words for code-dependent errors. Every channel
emits 96 bits in every cycle of the 1,105.92 MHz core clock, 768 bits in all.

The block is built in ASAP7 as the top level ``rfdac_top``, which holds eight
copies of one hardened partition, ``rfdac_channel`` (instances ``u_ch0`` to
``u_ch7`` from west to east). The top holds the sample inputs, an 8x8 channel
map, an alignment delay per channel, the APB3 register bank, an IEEE 1149.1 TAP
and the MBIST controller. Every port and register is listed in the document
*Marcy-RFDAC interface*.

Figures marked "plan" or "estimate" come from the area estimate and the kit's
data. A measured figure names the run that made it: a record in the table of
runs (r001 and on), a run of a testbench, one of the project's own checks by
its make target, "ci-flow", the latest run of the flow from an empty build
folder through placement (``make ci-flow``), or "ci-route", the routing stage
of the same flow (``make ci-route``).

.. list-table:: Main figures
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Basis
   * - Core clock
     - 1,105.92 MHz (904.2 ps) at SS, 0.63 V, 100 C
     - requirement
   * - Sample rate
     - 368.64 MS/s per channel, one pair every third cycle
     - requirement
   * - Output
     - one code pair per cycle per channel, 96 bits
     - requirement
   * - Cells
     - 33,238 per partition and 13,152 in the top's own logic, 279,056 in
       all, by synthesis (sign-off counts 33,230 and 13,144)
     - r014
   * - Memories
     - 8 macros ``fakeram7_256x32`` per partition, 64 in all
     - requirement
   * - Latency
     - 19 cycles at the top, 16 in the partition, limit 24
     - derived below. 16 measured by the channel bench and 19, with a
       spread of 0, by the top bench (``test=workload``)
   * - FIR taps
     - ``TAPS`` = 4 (range 1 to 4)
     - r001

The plan estimated 33,500 cells for a partition and 30,000 for the top.
``TAPS`` = 4 brings the partition nearest its estimate (32,783 cells in r001,
33,238 in r014). The top's own logic synthesizes to 13,152 cells
(r014), less than half of its estimate, and 4,096 of them are the latches
of the alignment arrays. Its function is complete at that size, and nothing
was added to reach the estimate.

Design rules
============

The RTL is Verilog, one module per file named after the module, one statement
per line. Every flop is written as ``always @(posedge clk)`` with a synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset. The only
exceptions are the asynchronous-clear stages inside the reset synchronizer and
the TAP controller's flops, which ``trst_n`` clears directly as IEEE 1149.1
expects and which are not scanned.
The RTL holds latches only inside the clock gate wrapper and the latch
wrapper, which the alignment arrays use, and the flow adds the scan lockup
latches. The internal reset of every module is ``rst_n``, active low and
synchronous.

SRAMs, clock gates, latches and synchronizers stand behind wrappers.

.. list-table:: Wrappers
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``rfdac_clock_gate``
     - Instance ``u_icg`` of ``ICGx1_ASAP7_75t_R``. Ports ``clk``,
       ``enable``, ``test_enable`` and ``gclk``. The test enable is driven by
       ``scan_en`` everywhere.
   * - ``rfdac_latch``
     - ``WIDTH`` instances ``g_bit[i].u_latch`` of ``DHLx1_ASAP7_75t_R``,
       open while ``gate`` is high. Ports ``gate``, ``d[WIDTH-1:0]`` and
       ``q[WIDTH-1:0]``.
   * - ``rfdac_sync``
     - ``STAGES`` plain flops (default 2) with a synchronous reset to 0, for
       single-bit toggles only. Ports ``clk``, ``rst_n``, ``d`` and ``q``.
   * - ``rfdac_reset_sync``
     - ``STAGES`` flops with asynchronous clear (3 into ``core_clk``, 2 into
       ``pclk`` and ``tck``), then two plain flops without reset, so that both
       assertion and release of ``rst_n_out`` are synchronous to ``clk`` and
       timed. A mux after the flops passes the raw reset straight through when
       ``test_mode`` is 1. The two plain flops are scan flops. The
       asynchronous-clear stages are not scanned.
   * - ``rfdac_sram_256x32``
     - Instance ``u_icg`` of ``rfdac_clock_gate`` enabled by ``ce``, and
       instance ``u_macro`` of ``fakeram7_256x32`` on the gated clock with
       ``ce_in`` = ``ce``. Ports ``clk``, ``scan_en``, ``ce``, ``we``,
       ``addr[7:0]``, ``wdata[31:0]`` and ``rdata[31:0]``.

The macro clock is gated because the kit's Liberty charges 1.345 pJ on each
clock edge whether or not the macro is enabled. A freely clocked macro would
draw about 3.0 mW at 1,105.92 MHz, and 64 of them about 190 mW.

Every simulation, and sign-off, uses the project's own model of
``fakeram7_256x32``, because the kit's behavioral model ORs write data into the
array. The model writes with a true overwrite. An enabled read edge loads
``rd_out`` with the addressed word, while an enabled write edge or an edge with
``ce`` low makes ``rd_out`` unknown, as the kit's model does. The array starts
unknown. For the MBIST fault run the plusargs ``+stuck_ram=TEXT`` and
``+stuck_bit=N`` force bit N of every word read to 0 in each model instance
whose hierarchical name contains TEXT.

Clocks and modes
================

.. list-table:: Clock periods by mode
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Clock (SDC name = port)
     - func
     - mbist
     - shift
     - capture
     - Source
   * - ``core_clk``
     - 904.2 ps
     - 904.2 ps
     - 10 ns
     - 10 ns
     - transmit clock generator, entering at the notch
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 10 ns
     - 10 ns
     - APB host
   * - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns
     - tester or board

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Case analysis and clock relations
   * - func
     - 0
     - 0
     - The three clocks are asynchronous to each other.
   * - mbist
     - 0
     - 0
     - As func, with the MBIST select register (``bist_mode_q``) held at 1.
   * - shift
     - 1
     - 1
     - ``core_clk`` and ``pclk`` are edge-aligned from the tester and timed as
       one synchronous group, so the chain crossings between them are timed.
       ``tck`` is asynchronous.
   * - capture
     - 1
     - 0
     - ``core_clk`` and ``pclk`` come from the tester with aligned edges,
       and only one of them pulses in a pattern. A path between them is
       launched by the last shift edge and captured one period later, so it
       is timed as synchronous too. ``tck`` is asynchronous.

Uncertainty is 27 ps for setup and 8 ps for hold on every clock in every mode,
and OCV is 5% early and late. ``tck`` is timed in every mode, so the TAP can
run in each of them. In shift and capture the three resets are held off by
case analysis, as the section Test describes. The partition has the
same mode names with ``core_clk`` alone, and its mbist mode holds the
registered ``bist_mode`` at 1. The macro has only a typical timing view, so
the paths into and out of it are timed with a 10% derate on the macro, and
their slack is an estimate.

Channel data path
=================

All arithmetic is two's complement and bit-exact with the reference model.
Each stage produces one result in every cycle whether or not a sample arrives.
Samples come with a valid strobe and no back-pressure. Edges are counted from
the edge at which the top's sample register captures a sample (edge 0).

.. list-table:: Stages and capture edges
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Unit
     - Registered at that edge
   * - 0
     - ``rfdac_sample_in``
     - ``smp_valid`` and ``smp_data`` at the top's pins
   * - 1
     - ``rfdac_channel_map``
     - valid and data of input channel ``map[n]`` for output channel n
   * - 2
     - ``rfdac_align_delay``
     - delayed sample and valid, in a register beside the partition's north
       pins
   * - 3
     - ``rfdac_ch_input``
     - partition input register
   * - 4 to 7
     - ``rfdac_interp3``
     - history, phase and the phase's four taps at 4, carry-save sum at 5,
       rounding carry at 6, filter output ``z`` at 7
   * - 8 to 12
     - ``rfdac_cfir``
     - multiplier carry-save pair at 8, low and middle product bits at 9,
       products at 10, carry-save sum of the products at 11, rounded sums at
       12
   * - 13
     - ``rfdac_cfir``
     - scaled and saturated ``u``
   * - 14 to 15
     - ``rfdac_dsm5``
     - partial sum at 14, code ``y`` and error ``e`` at 15
   * - 16
     - ``rfdac_dwa``
     - sign and magnitude of I and Q
   * - 17 to 18
     - ``rfdac_dwa``, ``rfdac_cal_lut``
     - pointer and macro address at 17, thermometer and trim word at 18
   * - 19
     - ``rfdac_ch_output``
     - output register at the south pins

Interpolator
------------

The interpolator keeps the last four samples of each rail, ``x0`` (newest) to
``x3``, and a phase counter ``ph``. At each edge where the partition input
register holds a valid sample, the history shifts the sample in and ``ph`` is
set to 0. At any other edge ``ph`` steps 0, 1, 2, 0. History and phase reset to
zero. In each cycle, with history and phase as they stand after that cycle's
update, the sum is

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``ph``
     - ``s``
   * - 0
     - ``-10*x0 + 88*x1 + 202*x2 - 24*x3``
   * - 1
     - ``-24*x0 + 202*x1 + 88*x2 - 10*x3``
   * - 2
     - ``256*x1``

and the output is ``z = (s + 64) >>> 7``, rounded half up, 18 bits signed, in
units of half an input LSB. The largest magnitude is 324 x 32,768 / 128 =
82,944. The phases are the polyphase parts of the symmetric 11-tap prototype
``[-10, -24, 0, 88, 202, 256, 202, 88, 0, -24, -10] / 256``, whose gain is 3 in
total and 1 per phase, so a constant input ``x`` gives ``z = 2*x``.

The sum is formed at half scale, ``s/2``, from shifted copies of the taps in
CSD, 101 = 128 - 32 + 4 + 1, 44 = 32 + 8 + 4, 12 = 8 + 4 and 5 = 4 + 1. Phase
2 passes ``x1`` through the 128 term of the 101 tap. Edge 4 registers the four
taps of the coming phase beside the history, so that the phase select does not
load the adders. Edge 5 registers the carry-save pair of the twelve rows,
edge 6 the rounding carry of the low six bits, and edge 7 the result, twice
(one copy feeds the products of each output rail). A sample taken by the
partition input register at edge 3 enters the history at edge 4 and first
shows in the phase 0 output of that cycle.

Complex FIR
-----------

The FIR has ``TAPS`` taps (parameter of ``rfdac_channel``, 1 to 4, set to 4,
with no override from the top). Tap k has four signed 16-bit coefficients in
Q2.14 (16,384 = 1.0), named ``ii`` for I to I, ``qi`` for Q to I, ``iq`` for I
to Q and ``qq`` for Q to Q. The sums are exact, and 38 bits hold them.

::

   acc_i[t] = sum over k of ( ii[k]*z_i[t-k] + qi[k]*z_q[t-k] )
   acc_q[t] = sum over k of ( iq[k]*z_i[t-k] + qq[k]*z_q[t-k] )

Here ``z[t-k]`` is the interpolator output of k cycles earlier, zero after
reset. The FIR uses 4 x ``TAPS`` multipliers of 18 x 16 bits. Each forms nine
radix-4 Booth rows, reduces them to a carry-save pair and registers it at edge
8. The final adder is split in parts of 14, 10 and 10 bits, so that no carry
runs through more than ten bits in a stage. The low and middle parts are added
at edge 9, and the carries are passed up and the high part added at edge 10.
The adder tree of each output rail reduces its 2 x ``TAPS`` products to a
carry-save pair at edge 11, and adds it with the rounding constant at edge 12.
The FIR occupies edges 8 to 12 at every value of ``TAPS``, so the latency does
not depend on the tap count.

Full-adder and majority cells are kept out of synthesis. Carry chains built
of them missed the placed clock by about 60 ps at SS (r001).

The coefficients are held twice. Configuration writes go to the shadow set,
and the APPLY command copies the whole shadow set into the active set in one
cycle. Each shadow coefficient stands behind its own clock gate, opened by a
write to it, and the active set behind one gate, opened by APPLY. Reset opens
every gate. All products of one output are formed at the first multiplier
stage (edge 8) from the active set of that cycle, so every tap of one output
uses one set. Both sets reset to pass-through (``ii[0] = qq[0] = 16384``, all
others 0). An APPLY registered at the partition's configuration input at edge
E changes the active set at edge E+1. The first products built with the new
set are registered at edge E+2, and their output reaches the code outputs at
edge E+13.

Scaling and overload
--------------------

Edge 13 scales each rail into modulator units with
``u = sat16((acc + 32768) >>> 16)``, saturating to -32,768 and 32,767. The
result is Q5.10, in which 1,024 is one code step. Saturation sets the rail's
sticky overload flag, and the top's OVERLOAD register shows the flags of
every partition. With pass-through coefficients a constant input gives
``u = x/2``, so a full-scale input reaches about 16 code steps.

The interpolator's history changes only with a valid sample. When samples stop,
it keeps its last four and goes on producing their three phases, so the channel
goes on producing the codes of that input. If that input overloads the channel,
the flags set again right after every clear, and only valid samples that do not
overload it, or a reset, end it. The reference model behaves the same way. To
stop the flags after an overload, you send at least four zero samples, which
flush the history.

Delta-sigma modulator
---------------------

Each rail has a fifth-order error-feedback loop in Q5.10.

::

   v[n] = u[n] + 5*e[n-1] - 10*e[n-2] + 10*e[n-3] - 5*e[n-4] + e[n-5]
   w    = v[n] + 512
   r    = w >>> 10
   e[n] = (w & 1023) - 512          so v[n] = 1024*r + e[n], e in [-512, 511]
   y[n] = clip(r, -31, +31)

The fed-back error is always the rounding residue ``e``, never the clipping
difference, so the loop stays bounded when the code clips. Clipping sets the
rail's sticky overload flag. Without clipping ``1024*y[n] = u[n] - (1 - z^-1)^5
e[n]``, so the noise transfer function is ``(1 - z^-1)^5`` with five zeros at
DC and the signal passes with unit gain.

The feedback terms add between -15,857 and +15,856 to ``u``, so no code can
clip while ``|u|`` stays within 16,399. With pass-through coefficients a
constant full-scale input gives ``|u|`` of 16,384, inside that range. The
interpolator's overshoot (peak gain 324/256) can raise ``|u|`` to 20,736 on
the worst input sequence, so a full-scale input can clip on peaks, and any
coefficient gain above one makes clipping more likely. ``v`` fits in 17
bits.

Edge 14 registers the partial sum ``u[n] - 10*e[n-2] + 10*e[n-3] - 5*e[n-4] +
e[n-5]``, and edge 15 registers ``y[n]`` and ``e[n]`` from the partial sum plus
``5*e[n-1]``. That last addition is the one-cycle loop. Because ``e[n]``
depends only on the low 10 bits of ``w``, the loop closes through a 10-bit
add of three operands (partial sum, ``4*e``, ``e``). The error history resets
to 0.

Selector
--------

Edge 16 registers the sign ``s = (y < 0)`` and the magnitude ``m = |y|`` (0 to
31) of each rail. Each rail keeps two pointers, ``p_pos`` and ``p_neg`` (0 to
30, reset 0), so that positive and negative codes rotate over the cells
separately and each sign's cell mismatch is shaped.

For ``m > 0`` the selector takes ``p = s ? p_neg : p_pos``, sets unary bit j
(0 to 30) when ``((j - p) mod 31) < m``, and moves that pointer to ``(p + m)
mod 31``. For ``m = 0`` all unary bits are 0, the sign output is 0 and neither
pointer moves. For ``m = 31`` all bits are 1 and the pointer stays where it
was. Edge 17 registers ``p``, ``m``, ``s`` and the updated pointer (the second
one-cycle loop), edge 18 the rotated thermometer, and edge 19 the output.

Calibration lookup
------------------

The lookup index is ``{m_i[4:0], m_q[4:0]}`` from the edge-16 register, so
table word ``i = 32*m_i + m_q``. Bits [9:8] of the index choose the macro
(quarter) and bits [7:0] the word. A table word holds ``trim_i`` in [15:0] and
``trim_q`` in [31:16].

Each partition has eight macros in the unit ``u_lut``. Bank A is
``u_ram_a0`` to ``u_ram_a3`` (quarters 0 to 3, macro index m = 0 to 3) and
bank B is ``u_ram_b0`` to ``u_ram_b3`` (m = 4 to 7). The flag ``active_bank``
(0 for A, 1 for B, reset 0) chooses the bank that the data path reads. Outside
MBIST only the addressed macro of the active bank is enabled for the data path
in a cycle. Its address runs from the edge-16 register through the BIST mux
into the macro at edge 17, and the read data enters the trim register at edge
18, selected by the quarter and bank registered at edge 17. The read select is
delayed with the read data, so every trim word comes wholly from one bank.
Read data is used only from an edge at which its macro was enabled for a read,
because the macro returns unknown data otherwise.

The other bank is the shadow bank and is free for configuration reads and
writes in every cycle. A table access from the configuration port goes to the
shadow bank only. The lookup takes it from the configuration input register
(edge E) and clocks it into the macro at edge E+1, and the partition registers
the read data at edge E+2. The collar ``u_collar`` inside ``u_lut`` registers
the MBIST inputs and returns the registered ``bist_mode`` and the eight fail
bits.

The trim register loads 0 whenever its read was not a
data-path read, so the trim words are 0 while ``bist_mode`` is 1. The table is
not reset, so trim words are undefined until software loads a table. They are
data and never control anything.

Latency
-------

The count starts at the edge at which ``rfdac_sample_in`` captures a valid
sample and ends at the edge at which the output register first shows a code
that depends on it, at zero alignment delay.

.. list-table:: Worked count
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - the top's sample register captures the sample
   * - 1
     - the map register holds it for output channel n
   * - 2
     - the alignment output register holds it (delay 0 passes it through)
   * - 3
     - the partition input register holds it
   * - 4
     - it enters the history as ``x0`` and ``ph`` is 0, so this cycle's sum
       uses it
   * - 7
     - ``z`` of that cycle is registered
   * - 8
     - the first multiplier stage forms its products
   * - 12
     - ``acc_i`` and ``acc_q`` are registered
   * - 13
     - ``u``
   * - 14
     - partial sum
   * - 15
     - ``y`` and ``e``
   * - 16
     - sign and magnitude
   * - 17
     - pointer and selector inputs, macro address
   * - 18
     - thermometer and trim word
   * - 19
     - output register shows the first code that depends on the sample

The latency is 19 cycles at the top and 16 cycles from the partition input
register, against the limit of 24, a margin of 5 cycles. Every channel has the
same stages, so the latency is equal on all channels. An alignment delay of d
samples adds d sample periods (3d cycles at the nominal rate).

Output mute (release 1.2)
-------------------------

From release 1.2 on, you can stop one channel's cell array without stopping
its modulator, for transmit blanking, by setting ``MUTE`` in the partition's
CONTROL register. Each of the 96 inputs of the output register in
``rfdac_ch_output`` is the code bit ANDed with ``~MUTE``, so the register
loads 0 while ``MUTE`` is 1. The gates sit after the edge-18 registers (the
selector's thermometer and sign and the trim register), so the paths into
those registers keep their logic. Two of these paths are known timing risks,
the selector's rotation into the thermometer register and the calibration
read from the macro into the trim register, and the mute adds no gate to
either. Nothing before the output register sees ``MUTE``, so the pointers,
the lookup, the overload flags and MBIST run as before, and the latency stays
19 cycles.

Release 1.2 is built as a functional ECO on the routed partition of release
1.1. The ``MUTE`` flop (``u_regs.mute_q``) is placed beside the output
registers at the south edge and drives the 96 gates through its own buffers.

Top level
=========

Sample input, map and alignment
-------------------------------

Edge 0 registers ``smp_valid[7:0]`` and ``smp_data[255:0]``, with channel n on
bits [32n+31:32n] as {I, Q}. At edge 1 output channel n takes the valid and
data of input channel ``map[n]``. Edge 2 is the alignment stage of each output
channel (``u_align0`` to ``u_align7``), with a delay d of 0 to 15 samples. The
stage outputs the incoming sample when d is 0 and the sample of the d-th
previous valid otherwise, always with the mapped valid.

The history of each channel is a latch array of 16 entries of 32 latches.
On every valid a register (``write_data_q``) takes a copy of the sample and a
4-bit write pointer steps on. Each entry has its own clock gate, enabled by
the valid while the write pointer selects that entry, so its latches are open
in the high phase after the edge that ends the valid cycle. They take the
registered copy, not the mapped sample, because the mapped sample may
already change in that phase. The read select is the write pointer minus d.
Because d is at most 15, the entry that the next valid writes is never read,
and no register samples a latch on the edge that opens it. Every gate and the
copy's own gate open during reset, so the copy and all entries clear to 0.

The map resets to identity (``map[n] = n``) and the delays to 0. Both are core
registers in ``rfdac_top_regs`` with a shadow and an active set. The APPLY
command of the top copies both shadows into the active sets for all channels
at one edge. A sample occupies one cycle at these stages, so the switch never
splits a sample. Because the entries keep their history, a delay change from
d to d' makes the channel repeat (d' > d) or skip (d' < d) as many samples as
the delay changed, once. A map change between input channels whose valids
fall on different cycles can give an output channel one sample more or less
in that sample period, and its interpolator phase restarts at the next valid.
``presetn`` leaves map and delays unchanged.

Configuration path
------------------

Software reaches the core side through the APB bank ``rfdac_apb_regs``. It
writes a target and a word address into CFG_ADDR and then reads or writes
CFG_DATA. The bridge ``rfdac_cfg_bridge`` carries the request to ``core_clk``
as a toggle with held data (write, target, address, write data) and returns an
acknowledge toggle with held read data and error. The held data is stable
while its toggle crosses. Both halves of the bridge are reset by either
``core_rst_n`` or ``presetn``, each synchronized into its own clock, so that
request, acknowledge and both seen copies return to 0 together and nothing is
replayed or torn. The APB half answers ``pslverr`` until it has seen both
halves leave reset. The core half sends its own reset state back as a
synchronized level for this purpose.

The master ``rfdac_cfg_master`` turns one request into one access of one cycle
to one partition, to all eight partitions at once (broadcast, writes only), or
to the top's core registers. It is registered at both ends and takes the
partition's answer at its fixed latency, three cycles after the access leaves
the partition pins. The top's core registers answer in the cycle of the
access, and the master registers that answer. A missing answer is an error,
and the error of a broadcast is the OR of the eight. A broadcast reaches every
partition in the same cycle through registers of equal depth, so an APPLY or
SWAP sent as a broadcast acts on the same edge in every channel. The master is
idle when no access is outstanding and no new request arrives in that cycle.

The APB half takes the answer when the acknowledge toggle returns, and ends
the access four ``pclk`` cycles later. A reset of either domain that clears
the answer while it is taken reaches the APB half within those four cycles,
so such an access ends with ``pslverr`` instead of a torn answer.

Inside the partition an access to the active bank, or any table access while
the registered ``bist_mode`` is 1, ends in error and changes nothing. The
check is made when the access reaches the partition, after its input register.

MBIST
-----

The controller ``rfdac_mbist_ctrl`` runs March C- at core speed on all 64
macros at once with a solid background, in which every bit of a word equals
the single data bit ``bist_data``. The elements are up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), one operation per cycle,
2,560 operations in all. Each operation (valid, write, address, data,
compare) passes from the controller's registers through one stage register
beside each partition (``u_bist_stage0`` to ``u_bist_stage7``) to the
partition pins, and each partition's collar ``u_collar`` keeps one sticky fail
bit per macro. The collar compares only reads that were issued (registered
``bist_mode`` and ``bist_valid`` 1, ``bist_write`` 0), so idle cycles and
writes never look at the macro outputs. The fail bits return through the same
stage registers.

The run is started through the TAP. An Update-DR of MBIST_CTRL with the bit
set toggles ``start_req`` in ``tck``, clears the TAP's copy of the result and
sets ``pending``. The core side synchronizes the toggle in three stages and
keeps a seen copy. The toggle synchronizer ``u_start_sync`` and the seen copy
are cleared by ``trst_n`` synchronized into ``core_clk``, not by the core
reset, so the seen copy can follow the toggle during a core reset. While the
core reset or the synchronized ``trst_n`` is asserted, and for three cycles
after either releases, the seen copy follows the synchronized toggle and
nothing starts.
The toggle synchronizer has one stage more than the reset synchronizer's two
plain flops, so the synchronized ``trst_n`` always arrives no later than the
toggle change that ``trst_n`` causes. Outside these windows a change of the
synchronized toggle is a start request. It is accepted when the controller is
not running and the configuration master is idle, and is otherwise dropped
with ``rejected`` set. A request that reaches the master in the same cycle as
the start makes the master busy, so the start is rejected and the access goes
on.

An accepted start clears the fail bits (``bist_clear``), sets ``bist_mode_q``
at the edge A that accepts it, and runs the march. ``bist_mode_q`` reaches the
collar's register at edge A+2, through the stage register. An access issued by
the master after the accepting edge is in the master's access register at
A+1 at the earliest and in the partition's configuration input register at
A+2, so it meets the registered ``bist_mode`` there, and a table access ends
in error. The first operation is registered at A+1 and the last at A+2560,
and the last operation's fail bit is back in the stage registers five cycles
later. ``done`` is set,
and ``bist_mode_q`` falls, at edge A+2568, eight cycles after the last
operation. A run therefore takes 2,568 core cycles from the accepting edge
(2.32 us, about 116 ``tck`` periods).

The result goes to ``tck`` by request and acknowledge toggles, sent once at
the end of a run and once at each rejection. The message registers hold done,
rejected and the value of the start toggle that the core side acted on. The
fail bits come from the stage registers, which do not change after done until
the next accepted start or core reset. A run's result carries done 1,
rejected 0 and the 64 fail bits. A rejection carries done 0, rejected 1 and
fail bits 0. The TAP takes a result only while ``pending`` is 1 and only when
its toggle value equals ``start_req``. It shows the result, and clears
``pending``, only after a window of four ``tck`` cycles in which no core reset
arrives. A core reset clears the TAP's receiving side (its synchronizer,
acknowledge and window) through ``u_core_rst_tck_sync``, but not its result
copy. A core reset inside the window, or a start absorbed during a core reset,
leaves ``pending`` at 1 until the next start. An old result can therefore
never be read after a new start, and a result cleared by a core reset while it
was taken is never shown. The march leaves every
word of both banks at 0, so software reloads both tables after a run. The
active bank and the coefficients are unchanged, and the codes go on with trim
words of 0 during the run.

Resets
======

The resets ``core_rst_n``, ``presetn`` and ``trst_n`` are active low and
asynchronous at the pins. Every domain, and every partition, has its own
``rfdac_reset_sync``, and every register that holds state has a reset value.
Every clock gate's enable includes its domain's reset, so gated registers see
the reset too.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 30 20 20 30

   * - Instance
     - Reset
     - Into
     - Asynchronous stages
   * - ``u_core_rst_sync``
     - ``core_rst_n``
     - ``core_clk``
     - 3
   * - ``u_presetn_core_sync``
     - ``presetn``
     - ``core_clk``
     - 3
   * - ``u_trst_core_sync``
     - ``trst_n``
     - ``core_clk``
     - 3
   * - ``u_presetn_sync``
     - ``presetn``
     - ``pclk``
     - 2
   * - ``u_core_rst_pclk_sync``
     - ``core_rst_n``
     - ``pclk``
     - 2
   * - ``u_core_rst_tck_sync``
     - ``core_rst_n``
     - ``tck``
     - 2
   * - ``u_chn.u_rst_sync``
     - ``core_rst_n``
     - ``core_clk`` of the partition
     - 3

``core_rst_n`` goes to the partitions unsynchronized, and each partition
synchronizes it itself. The TAP takes ``trst_n`` directly.

In test mode (``test_mode`` = 1) every reset synchronizer is bypassed and the
tester controls reset. It applies the resets only between scan patterns, as
static levels, and holds them off during shift and capture. The 128-cycle
minimum below then does not apply, and a reset of one cycle clears every
register.

Assertion reaches a synchronizer's output after two edges of its clock (three
when it meets the first plain flop's edge), and the next edge loads every
reset value. A domain is therefore cleared within four periods of its clock.
Release takes the asynchronous stages plus the two plain flops, so the
synchronized reset rises after the fifth ``core_clk`` edge, or the fourth
``pclk`` or ``tck`` edge, after the pin rises. In simulation, with the pin
changed away from an edge, the sixth ``core_clk`` edge after ``core_rst_n``
rises is the first that captures samples.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 13 22 40 25

   * - Reset
     - Synchronized into
     - Clears
     - Leaves alone
   * - ``core_rst_n``
     - ``core_clk`` (top and each partition), ``pclk`` (APB half of the
       bridge), ``tck`` (TAP half of the MBIST result crossing)
     - the data path of every channel, map (identity) and delays (0),
       coefficients (pass-through), ``active_bank`` (A), overload flags, the
       master, the MBIST controller and fail bits, both halves of the bridge
       and both halves of the result crossing. Samples are dropped, CFG_DATA
       answers ``pslverr`` at once, and an MBIST start is absorbed without a
       run. The outputs are 0.
     - table contents, APB registers, the TAP and its result copy
   * - ``presetn``
     - ``pclk``, ``core_clk``
     - the APB bank (CFG_ADDR 0, last_error 0) and both halves of the bridge.
       Every APB access during the reset ends with ``pslverr``, ``apb_prdata``
       0 and no effect, since in reset the bank answers every access cycle
       that is not already completing. One that starts in the reset ends at
       once, and a CFG_DATA access that is waiting when the reset reaches the
       bank ends one ``pclk`` cycle later. An access that the core side had already taken
       is completed there and its answer dropped, and one that had not is
       dropped whole.
     - every core register, tables, coefficients, map, delays, MBIST, TAP
   * - ``trst_n``
     - the TAP directly, with its half of the result crossing, and
       ``core_clk`` (start synchronizer and seen copy)
     - the TAP state machine (Test-Logic-Reset, IR holds IDCODE),
       ``start_req``, ``pending`` and the result copy. The core side's seen
       copy is reloaded. It never starts MBIST.
     - everything else in ``core_clk``, and ``pclk``. A run in progress goes on,
       and its result is not taken by the TAP.

You must hold each reset for at least the minimum below. The minimum counts
every clock that the reset must clear in that clock's own cycles, so with a
clock slower than its rated period the figure of that clock binds. A reset must
hold until every copy of it has cleared its domain, so that both halves of
every crossing are in reset together before either leaves it.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - Copies to clear
     - Minimum
   * - ``core_rst_n``
     - ``core_clk`` 4 cycles (3.6 ns), ``pclk`` 4 periods (40 ns), ``tck`` 4
       periods (80 ns = 88.5 core cycles). Every ``core_clk`` register,
       the modulator history included, clears on a single edge, and the
       alignment latches in the high phase after it, so pipeline depth
       does not set the length.
     - at least 128 ``core_clk`` cycles, three ``pclk`` rising edges and four
       ``tck`` periods (interface, section Resets at the ports). At the rated
       clocks the 128 cycles (115.7 ns) bind and cover the 80 ns of ``tck``
       with 35.7 ns to spare.
   * - ``presetn``
     - ``pclk`` 4 periods (40 ns), ``core_clk`` 4 cycles
     - at least 4 ``pclk`` cycles and 4 ``core_clk`` cycles
   * - ``trst_n``
     - the TAP's own flops at once, ``tck`` 4 periods (80 ns), ``core_clk`` 4
       cycles
     - at least 4 ``tck`` cycles and 4 ``core_clk`` cycles, with ``tck``
       running

The benches apply each reset at its minimum length, alone and together, from a
random start state, in mid-traffic and in each cycle of a transfer between
clocks, and make an access in the first cycle after each reset ends.

Test
====

Every flop is a scan flop except the flops of the ``tck`` domain, the
asynchronous-clear stages of the reset synchronizers, and the first stage of
each toggle synchronizer (``rfdac_sync``), so that no chain passes through a
node that can go metastable. The latches of the alignment arrays are in no
chain either. The project's scripts swap and stitch the scan flops after
floorplan and global placement, ordered by placement. ``scan_en`` has its own
buffer tree and drives every clock gate's test enable.

.. list-table:: Scan chains (ci-flow)
   :header-rows: 1
   :widths: 14 18 34 34

   * - Level
     - Chains
     - Rule
     - As stitched
   * - partition
     - 4 (``scan_in[3:0]``)
     - Equal within 2%, each ending in a lockup latch.
     - 4,340 scan flops, four chains of 1,085
   * - top
     - 4 (``scan_in[35:32]``)
     - None longer than a partition's chain. A lockup latch wherever a chain
       passes between ``core_clk`` and ``pclk`` flops and at each end.
     - 1,651 scan flops, chains of 412, 413, 413 and 413, six lockup
       latches

The top's chains at ``scan_in[32]`` and ``scan_in[33]`` start with all of
the top's ``pclk`` flops and change to ``core_clk`` once, through a lockup
latch. The chains at ``scan_in[34]`` and ``scan_in[35]`` hold ``core_clk``
flops only. Every chain ends in a lockup latch. The constraints time
``scan_in[32]`` and ``scan_in[33]`` on ``pclk`` and every other scan input on
``core_clk``, and the stitch puts every ``pclk`` flop at the head of those two
chains so that this holds. The floorplan check (``make check-floorplan``)
holds both levels to the rules above. It also counts what stays out of the
top's chains on purpose: 178 flops (the ``tck`` domain and the synchronizer
stages named above), 136 clock gates and the 4,096 alignment latches.

The alignment arrays keep the top's chains short. Each entry is written
through its own clock gate from ``write_data_q``, which is a scan flop, and is
read through the read select into the alignment output register, which is a
scan flop too. In shift ``scan_en`` opens every entry gate, so all entries
follow the write copy.

The 32 partition chains and the 4 top chains have their own ports, with
``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]`` serving ``u_chn``. ``scan_out``
is tied to 0 in the RTL and driven once the flow stitches the chains. In shift,
``core_clk`` and ``pclk`` are edge-aligned and every chain crossing between
them is timed as synchronous, with the lockup latch adding half a cycle of hold
margin. In capture only one of them pulses per pattern. Loading one pattern
takes as many shift cycles as the longest chain and its lockup latch, the
partition's 1,085 flops and one latch, about 1,086 cycles or 10.9 us at
100 MHz (ci-flow).

The tester holds ``core_rst_n``, ``presetn`` and ``trst_n`` off (high) during
scan patterns, in shift and in capture, and applies them only between
patterns, as static levels with ``test_mode`` set. The shift and capture
constraints hold them at 1 by case analysis. In test mode the reset
synchronizers are bypassed, so a reset applied between patterns reaches its
registers directly. ``tck`` stands still during scan patterns, and the TAP is
in no chain.

The scheme has these known weaknesses:

- Single-capture scan patterns cannot test the read select of the alignment
  arrays, nor most faults of the entry latches and their clock gates. These
  need patterns with more than one capture, or functional test.
- In shift all 4,096 alignment latches follow the write copy, which adds to
  the shift power.
- The reset paths through the synchronizers' bypass are timed in no mode.
  The bypass is off in func and mbist, and the resets are held constant in
  shift and capture.

MBIST runs March C- through the TAP as described above. ``make check-mbist``
simulates it on the routed netlists, as the section Verification describes.

Floorplan
=========

The outline is an L around the transmit clock generator, which takes a notch
at the north-east corner and drives ``core_clk`` in at the notch's inner
corner. The flow computes the partition's size from its synthesized netlist,
and the die from the partition's abstract, so a new netlist moves the whole
floorplan. The scripts find macros, pins and regions by query and compute
every coordinate from the outline.

Partition size
--------------

The flow measures the standard-cell area of the synthesized netlist and adds
the scan swap (each ``DFFHQNx1`` that becomes an ``SDFHx1`` grows by 0.0729
um2) and the four lockup latches. The core area then allows for the growth of
that logic through the clock tree, repair and hold buffers, adds the macros,
and is set for 63% utilization with the taps counted.

::

   core area = (cell area x (1 + growth) + macro area) / (0.63 - tap share)

Both allowances are measured on the routed partition of r010, whose core had
been sized with a growth of 16% and routed at 61.4%:

.. list-table:: Growth allowance (r010)
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Value
   * - logic as synthesized, with the scan swap and lockups
     - 4,543.7 um2
   * - logic as routed, without taps and fill
     - 4,987.8 um2
   * - growth
     - 9.8%
   * - taps, in a core of 12,843.6 um2
     - 84.7 um2, 0.66%

The core width is the square root of half the core area, rounded up to whole
sites (0.054 um), and the height is twice the width, rounded up to whole rows
(0.27 um), so the partition is twice as tall as wide. A margin of 1.08 um on
every side gives the partition's outline.

.. list-table:: Partition size (r011)
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Value
   * - standard cells as synthesized (33,230 cells in sign-off's count)
     - 4,226.4 um2
   * - scan swap (4,340 flops)
     - 316.4 um2
   * - lockup latches (4)
     - 0.9 um2
   * - macros (8 of 8.36 x 42 um)
     - 2,809.0 um2
   * - core area, (4,543.7 x 1.098 + 2,809.0) / (0.63 - 0.0066)
     - 12,509 um2
   * - core
     - 79.110 x 158.220 um
   * - partition outline
     - 81.270 x 160.380 um, 13,034 um2
   * - routed logic, taps and macros (floorplan check)
     - 5,013.6, 83.9 and 2,809.0 um2, 63.2% of the core

The floorplan check measures the utilization at placement, with the logic
grown by the allowance, within two points of 63%, and again on the routed
partition with the cells as they stand, within one point.

The plan assumed 0.18 um2 a cell and a core of 90 x 181 um. The synthesized
cells average 0.127 um2, so the partition is smaller. The first placement at
``TAPS`` = 4 had a core of 79.4 x 159.0 um from the netlist of that time
(r003).

Die and row
-----------

The flow reads the partition's width W and height H from its abstract and
builds the row of partitions and the die around it.

.. list-table:: Die and row (r011)
   :header-rows: 1
   :widths: 22 46 32

   * - Item
     - Rule
     - Value
   * - pitch P
     - W plus an 8 um channel, rounded up to 0.432 um (whole sites and M5
       tracks)
     - 89.424 um
   * - channel
     - P - W, at most 10 um
     - 8.154 um
   * - row origin
     - in x, past the west margin's row pieces and the 0.54 um halo, rounded
       up to 0.432 um; in y, 3 um from the south edge rounded up to whole
       rows
     - (4.752, 3.240) um
   * - die width
     - past the first VSS and VDD M7 strap pair that fits east of the row,
       with 0.1 um of clearance, in whole sites, and the 0.54 um core margin
     - 717.336 um
   * - notch floor
     - row origin + H + 15 um of feed strip
     - y = 178.620 um
   * - die height
     - notch floor / (1 - 1/5)
     - 223.276 um
   * - notch
     - 3/8 of the die width from the east edge, down to the notch floor
     - 269.002 x 44.656 um from x = 448.334 um
   * - north-west arm
     - notch's west edge, by the height above the partitions
     - 448.334 x 59.656 um
   * - bounding box
     - die width x die height
     - 160,165 um2

The margins beside the row of partitions hold row pieces at every row height
(see Placement). Each piece must carry a VSS and a VDD M7 strap over its
rails, so it is at least 2 x 0.1 + 2.7 + 0.544 = 3.444 um wide, and the M7
straps start 0.372 um inside the core, which puts the first pair over the
west margin. The west margin's pieces are 3.672 um wide and the east
margin's 4.266 um.

The flow stops when a channel exceeds 10 um or when the notch does not stand
over exactly three partitions. In the current outline ``u_ch5`` starts at x =
451.872 um, east of the notch's west edge, and ``u_ch4`` ends at x = 443.718
um, west of it. The core keeps 0.54 um away from the notch, and the notch
holds no rows, straps or routes. The feed strip between the partitions' north
edges and the notch carries the wires and alignment output registers of
``u_ch5`` to ``u_ch7``.

Placement
---------

The top's own logic stands in the arm, in the feed strip and in the eight rows
south of the partitions, which hold the code-port buffers. The row pieces in
the channels are removed with their taps, so no cell stands in a channel. The
row pieces in the west and east margins stay, so that every row height
beside the partitions keeps a row, as the placement checks of the layout
tools expect. Each holds its two end taps, and a hard placement blockage
covers it between them, so that only fill can join them there. The floorplan
check and ``make check-placement-top`` hold the margins to taps and fill. In
the arm the sample inputs, map and alignment stand behind
the sample pins, the APB bank and bridge in the west, and the TAP and MBIST
controller near the middle. Each channel's alignment output register stands
next to its partition's north pins.

The 427 pins of samples, APB, TAP, scan and the slow clocks and resets lie on
the arm's north edge, on M5 and M7 in turn, 0.944 um apart (r011). They are
grouped with APB in the west, then channels 0 to 3, the TAP and test pins, and
channels 4 to 7, so that the map and delays sit under their pins.
``core_clk`` is on M6 on the first track above the notch floor, 0.1 um west of
the notch, because the router's checker treats the notch as an obstruction and
marks a pin that touches its edge. Its centre lies 0.301 um from the notch's
inner corner (``make check-floorplan``, r011). The 768 code pins lie on M5 on the
die's south edge, directly below each partition's code pins.

Inside a partition the data flows from north to south, with the input register
and interpolator in the north, the FIR in the middle, and the modulator,
selector and output register in the south. The eight macros form two rows of
two facing pairs, 4.05 um above the core's south edge. The west pair of each
row stands against the core's west edge and the east pair against its east
edge, which leaves the middle to the modulator, selector and output logic. In
each pair the bank A macro is mirrored so that both pin edges (M4, along the
42 um side) face a shared 12 um channel holding the BIST muxes, address
registers and hold buffers of both. Pair k holds quarter k of bank A and bank
B. Two rows of 42 um macros are taller than half the core, so the block cannot
lie wholly in the southern half. It reaches about 91 um from the partition's
south edge (r002), and the floorplan check asks that its middle lies in the
southern half. The 96 code pins are on M5 along the south edge, and the other
149 pins, the clock pin at the middle among them, on M5 along the north edge.
Partitions route M1 to M6, the top routes to M7, and M8 and M9 carry power.

Clock tree
==========

``core_clk`` enters at the notch's inner corner, at (448.334, 178.620) um. A
root buffer stands just inside the core beside the pin, and a trunk of 97.5
um runs down into the feed strip, 4 um above the partitions' north edges, and
west along it to the row's centre at x = 358.356 um. A balanced tree of three
levels then reaches the eight partition clock pins at the middle of their
north edges (x = 45.387 + 89.424n um), branching at the centres of the two
halves and then of the four quarters of the row. Its branches are 178.8, 89.4
and 44.7 um long, so every path from the row's centre is 313 um long. The
figures are those of r012.

The top's own ``core_clk`` registers hang from taps on the same tree, and
delay cells in front of each tap match its registers to the partitions'
insertion delay, because the boundary paths and the 30 ps port-register window
depend on it. The boundary registers of each partition (48 of them) hang from
a tap at that partition's leaf and are matched to its own registers. Every
other register hangs at the row's centre, on the tap of the free registers or
on a tap for the clock gates of its unit. The clock gates of one unit share
one tap, so the 17 gates of an alignment unit (its write copy and 16 entries)
take one tap, and the trunk carries one tap per unit rather than one per
gate. The four lockup latches that end the top's chains stand at the
``scan_out`` pins on the arm's north edge and take a tap of their own there.
They are transparent while the clock is low and act on its falling edge, so
the flow matches them at that edge, less half a period. The delay cells
pass the falling edge about 50 ps more slowly than the rising one, and
matched at the rising edge these latches stood 46.7 ps from the mean (r011).
``pclk`` gets one tap at its pin and is matched to ``core_clk`` as well,
because the two run as one clock in shift. ``tck`` is timed against no other
clock and has a plain tree.

.. list-table:: Clock arrival after routing at SS (r012)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - partition clock pins
     - 250.1 to 258.1 ps, within 7.9 ps
   * - registers inside the partitions, mean
     - 438.2 ps
   * - the top's ``core_clk`` registers, mean
     - 453.0 ps (+14.8 ps)
   * - the top's 264 ``core_clk`` port registers
     - within 2.4 ps of their mean
   * - the top's ``pclk`` registers, mean
     - 462.3 ps

Inside a partition the tree starts at the north pin and reaches its 4,343
registers at 200.9 to 208.0 ps at SS (r012). Each macro's clock passes
through its own clock gate, which is a leaf of the register tree, so the tree
builder does not give the macros a tree of their own. Clock gates with a test
enable serve each macro (enabled with ``ce``), the alignment write copy
(enabled on valid), each alignment entry (enabled on valid at its write
pointer), each shadow coefficient of a partition (enabled by its write) and
the active coefficient set (enabled by APPLY). Every gate is also enabled
during reset.

Power grid and IR drop
======================

The supplies are VDD and VSS. A partition uses M1 and M2 rails, pairs of M5
straps 0.12 um wide at a 2.7 um pitch, and pairs of M6 straps 0.288 um wide at
a 5.4 um pitch, which carry its supply pins. The M5 pitch is half the M6 pitch
so that a rail runs at most 1.35 um to a strap. At a 5.4 um M5 pitch, as in
r007, the rails that end at a macro halo lay up to 3.6 um from a strap, and
the clock leaf buffers there had the worst drop. A rail that ends at a macro
halo or at the core edge is fed from one side only, so wherever the nearest M5
strap of either net stands more than half an M5 pitch from such an end, an
extra M5 pair goes 0.3 um inside it. The current floorplan has four such
pairs, at x = 1.38, 31.19, 50.86 and 80.67 um (ci-flow).

The top has no M5 or M6 straps, which leaves M3 to M6 to the feed and code
wires. Its M1 and M2 rails reach M7 straps (0.544 um wide at a 5.4 um pitch)
through stacked vias of the least width, and the same M7 straps land on the
partitions' M6 supply pins. M8 and M9 form a mesh of 1.6 um straps at a 10 um
pitch under the bumps. The bumps stand on a 50 um array over the outline,
VDD and VSS in a checkerboard, with 16 um pads and none in the notch (35 VDD
and 34 VSS bumps, ci-flow). Sign-off takes the bumps as pad-sized source
points.

The limit is 3% per rail at 1.25 times the heavier load. Static drop scales
with current, so at the load's own power the limit is 3% / 1.25 = 2.4%,
shared between the levels because their drops add. The powers come from the
typical corner, so sign-off and the project's IR check give the drop as a
share of the typical 0.7 V.

.. list-table:: IR drop budget per rail at 1.0 x load (0.7 V)
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - Drop
   * - partition (rails to M6 pins)
     - 0.4%
     - 2.8 mV
   * - top (bumps to partition M6)
     - 2.0%
     - 14.0 mV
   * - total
     - 2.4%
     - 16.8 mV

.. list-table:: Partition drop in sign-off on the workload (r008)
   :header-rows: 1
   :widths: 40 30 30

   * - Rail
     - Drop
     - Limit
   * - VDD
     - 0.188% (1.32 mV)
     - 0.4%
   * - VSS
     - 0.183% (1.28 mV)
     - 0.4%

The partition draws 21.6 mW on the workload (r008), and the worst drop lies at
a clock leaf buffer near its south edge.

The two loads are the full functional load on all channels, and MBIST at
core speed on all 64 macros at 1.2 mW per macro (76.8 mW, an estimate) with
the MBIST logic's own activity. In functional use a partition enables one
macro per cycle (9.6 mW for all eight partitions), so the MBIST case adds
about 67 mW of macro power, while the functional case has the full data path
activity. Sign-off takes the macros' power from their Liberty for the
workload.

The project's IR check (``make check-ir``) analyzes both loads on the routed
layouts of both levels.

- It takes the power of every instance from the sign-off power report of its
  level, on the workload at the typical corner, and refuses a report that was
  made from another layout.
- The full-load case uses those powers. The MBIST case gives each of the 64
  macros its leakage plus 1.2 mW. It raises each register and logic cell of
  the BIST logic (the collars, the macros' clock gates, the controller, the
  stage registers and the logic in front of them), which the workload leaves
  idle, to at least the mean power of a register or a logic cell of its
  level, and the BIST clock gates to the power of the busiest of them.
- Both cases are scaled by 1.25.
- The partition is fed over its M6 supply pins. The top is fed at the bumps,
  with each partition drawn as a load at its M6 pins. The partition's own drop
  is added to the top's drop at the worst partition, and the total of a rail
  is that sum or the worst drop at the top's own cells, whichever is larger.
- The check passes when every rail is within 3% of 0.7 V in both cases.

The top's drop in sign-off and the totals of the IR check on the final layout
come from the power runs of r009, and are given in the README's table of
results.

Timing budgets
==============

.. list-table:: Port budgets at the top
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Budget
     - Left for the block
   * - ``smp_*`` inputs
     - 480 ps input delay
     - 424 ps of the 904.2 ps period
   * - ``code_*`` outputs
     - 320 ps output delay
     - 584 ps
   * - APB
     - 4 ns
     - 6 ns of 10 ns
   * - TAP
     - 40% of 20 ns, 8 ns
     - 12 ns, and 2 ns for ``tap_tdo``, which is launched on the falling
       edge
   * - scan, in shift and capture
     - 40% of 10 ns, 4 ns
     - 6 ns
   * - ``scan_in`` in func and mbist
     - 360 ps input delay, on the clock of its chain's first flop
     - the rest of that clock's period
   * - ``scan_out`` in func and mbist
     - 50 ps output delay
     - 854 ps
   * - ``core_rst_n``, ``presetn``, ``trst_n``
     - none
     - every path bounded to one core period (904.2 ps) from the pin in func
       and mbist, held at 1 in shift and capture

Budgets are measured from the mean clock arrival at the port registers, which
must lie within 30 ps of it. Nothing samples ``scan_out`` outside shift, and
its chains end in lockup latches, which change half a cycle after the edge,
so it gets a short external delay in the functional modes. Every partition
input and output is registered within 10 um of its pin, so every boundary
path is register to register at both levels.

.. list-table:: Port budgets of the partition
   :header-rows: 1
   :widths: 45 55

   * - Ports
     - External delay
   * - ``smp_*``, ``cfg_*``, ``bist_*``, ``sts_*``, ``code_*``
     - 400 ps
   * - ``scan_in`` in func and mbist
     - 400 ps
   * - ``scan_out`` in func and mbist
     - 150 ps
   * - scan, in shift and capture
     - 45% of 10 ns, 4.5 ns
   * - ``core_rst_n``
     - none, bounded to one core period from the pin in func and mbist, held
       at 1 in shift and capture

Flat timing across the hierarchy checks these budgets against the top's
routed wires, as the section Verification describes.

Setup after placement is budgeted within 5% of the 904.2 ps period at SS (45
ps), with scan flops, clock gates, OCV and uncertainty. The two one-cycle
loops (the modulator error and the selector pointer) and the macro paths are
placed and sized first and may use SLVT cells. SLVT is capped at 28% of the
cells at each level, about 9,300 cells in a partition and 3,700 in the top
(ci-flow cell counts). After routing, SLVT cells are 1.9% of the partition's
logic cells and 13.8% of the top's (ci-route).

.. list-table:: Partition timing after placement (ideal clocks, SS, func)
   :header-rows: 1
   :widths: 22 16 16 46

   * - Run
     - WNS
     - TNS
     - Notes
   * - r002, ``TAPS`` = 3
     - -42.6 ps
     - -208.6 ps
     - worst in ``u_interp`` (phase select), 4.5% SLVT cells, 59.2%
       utilization as placed
   * - r003, ``TAPS`` = 4
     - -46.3 ps
     - -704 ps
     - just outside the 45 ps allowed, worst in ``u_interp``, ``u_dsm``
       and ``u_cfir``

The interpolator's taps are registered beside the history at edge 4, which
takes the phase select off the adders. The routed levels meet timing as
below.

.. list-table:: Timing after routing
   :header-rows: 1
   :widths: 26 16 22 36

   * - Level and run
     - Setup at SS
     - Hold at FF
     - Notes
   * - partition, sign-off (r008)
     - +33.3 ps
     - +18.1 ps
     - worst over all modes and corners in sign-off's slack check
   * - top, flow (ci-route)
     - +39.9 ps
     - +6.4 ps
     - setup at the flip-flops and ports in func. Latches that borrow read
       0 slack, so the flow reports the flip-flops apart.
   * - both, flat (``make check-flat-timing``)
     - passes
     - +5.7 ps inside the top, +26.5 ps inside the partitions
     - every mode at SS and FF. Setup across the boundary at SS is +37.5
       ps out of the partitions and +52.9 ps into them. The 768 code output
       registers lie within 6.0 ps of their mean arrival (436.5 ps at SS),
       against the 30 ps window.

Verification
============

The reference model in ``model/`` is written in Python and is bit-exact and
cycle-exact with this specification. Its generator writes the test vectors in
``tests/cases/``, which are committed with it and marked as generated. Each
file is hex text with one line per cycle, read with ``$readmemh``.

.. list-table:: Vector files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Line format
   * - ``chan_CASE_tN_stim.hex``
     - 9 hex digits, bit 32 ``smp_valid``, [31:16] ``smp_i``, [15:0]
       ``smp_q``, driven on the partition pins during cycle k and sampled at
       the rising edge that ends it
   * - ``chan_CASE_tN_expect.hex``
     - 24 hex digits, the 96 output bits {``code_trim_q``, ``code_trim_i``,
       ``code_q_sign``, ``code_q_unary``, ``code_i_sign``,
       ``code_i_unary``} seen after the rising edge that ends cycle k + 16
   * - ``chan_CASE_tN_coef.hex``
     - 16 lines of 4 hex digits, tap k and coefficient j (ii, qi, iq, qq) at
       line 4k + j. Lines of taps at or above ``TAPS`` are 0 and ignored.
   * - ``chan_CASE_tN_flags.hex``
     - one line, the two sticky overload flags (bit 0 I, bit 1 Q) after the
       last expected line
   * - ``table_CASE_tN.hex``
     - 1,024 lines of 8 hex digits, table word i at line i
   * - ``top_CASE_tN_stim.hex``
     - 66 hex digits, {``smp_valid[7:0]``, ``smp_data[255:0]``}
   * - ``top_CASE_tN_expect.hex``
     - 192 hex digits, eight 96-bit channel words with channel 7 first, seen
       after the edge that ends cycle k + 19
   * - ``top_CASE_tN_cfg.hex``
     - line 0 MAP, line 1 DELAY, 8 hex digits each
   * - ``top_CASE_tN_coef.hex``, ``top_CASE_tN_table.hex``
     - as for the channel. The same table and coefficients are broadcast to
       every channel.
   * - ``top_CASE_tN_flags.hex``
     - one line of 4 hex digits, the flags of channel n in bits [2n+1:2n] as
       in the OVERLOAD register

N is the value of ``TAPS`` that the file was made for, 1 to 4, and a bench
reads the files of the ``TAPS`` that INFO reports. The channel cases are
``workload`` (coefficients near pass-through, a multi-tone input),
``fullscale`` (coefficients above unit gain and full-scale input, so that
scaling saturates and the modulator clips) and ``passthru`` (reset
coefficients). The top has the case ``workload``.

The expected outputs assume this start, which you must repeat in any bench
that reads them. After reset the bench writes the table
into bank B (the shadow bank after reset), writes SWAP, writes the
coefficients and APPLY, waits at least 24 cycles with no valid sample, and
then plays the stimulus from line 0. With zero input the data path stays in
its reset state, so this equals a start from reset with the table and
coefficients in place.

Each bench checks itself and ends with BENCH PASS or BENCH FAIL. The channel
bench runs on ``rfdac_channel`` and the top bench on ``rfdac_top``. Beside the
vectors, the channel bench checks every cycle against a cycle-level reference
of the partition written in the bench from this specification, so that runs
with random traffic, accesses and resets are checked too. It checks
``cfg_rdata`` and ``cfg_error`` in answer cycles and during reset only, and
holds the overload flags to within four cycles of the edge that sets or
clears them. The top bench checks the code outputs against a cycle-level
model of the top in the same way. All runs below pass.

.. list-table:: Channel bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=workload``
     - the latency of one full-scale sample from the reset state, then case
       ``workload`` checked cycle by cycle, throughput of one code pair per
       cycle, the window for power
   * - ``test=reset``
     - resets at the minimum length in mid-traffic and in each cycle around
       a table access, from a state away from the reset values, registers
       back at their reset values, accesses in each of the first cycles
       after release, the test-mode bypass and one-cycle resets in test mode
   * - ``test=config``
     - register map, INFO read-only, unmapped addresses, APPLY in each phase
       of the sample strobe, coefficients covering every radix-4 digit of
       every multiplier, SWAP in mid-traffic, APPLY and SWAP in one write,
       back-to-back accesses, the overload flags and their clearing,
       random accesses back to back over the whole map
   * - ``test=table``
     - every word of both banks through the shadow side, errors from the
       active bank with its words kept, accesses around the rise and fall of
       ``bist_mode``
   * - ``test=bist``
     - a window of ``bist_mode`` without operations (trim words 0, table
       accesses rejected), a wrong expectation that fails all eight macros
       and its ``bist_clear``, March C- with every fail bit clear
   * - ``test=bist_stuck``
     - with ``+stuck_ram=u_ram_b2 +stuck_bit=5``, March C- twice with only
       that macro's fail bit set, cleared by ``bist_clear`` and by reset
   * - ``test=overload``
     - case ``fullscale``, the flags after it, flags held while zero samples
       follow, each rail cleared alone, set again at twice the gain and
       cleared while traffic runs
   * - ``test=rounding``
     - each multiplier of each tap pinned on the rounding threshold of the
       scale stage from both sides, so that one product bit lost or gained
       shows in the codes

.. list-table:: Channel bench results (sign-off checks on this RTL)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - runs
     - 8 of 8 end with BENCH PASS
   * - ``code_pairs_per_cycle``
     - 1.0
   * - ``latency_cycles``
     - 16
   * - line and branch coverage
     - 100%
   * - mutants caught
     - 30 of 30, and 20 of 20 in the control set

.. list-table:: Top bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=workload``
     - case ``workload`` on all channels, throughput, the figures
       ``latency_cycles`` and ``latency_spread_cycles``, and the activity for
       power
   * - ``test=reset_core``
     - ``core_rst_n`` alone in mid-traffic, a long reset over a coefficient
       write with APB used during it, resets of 128 cycles in 24 phases of a
       table write, the values that the reset clears and the tables that it
       keeps, no replay of a completed SWAP, an access in the first cycle
       after the core side is ready
   * - ``test=reset_apb``
     - ``presetn`` alone at 4 ``pclk`` cycles in each cycle of a bridge
       transfer with traffic running, no replay and no torn write, an access
       in the first cycle after
   * - ``test=reset_tap``
     - ``trst_n`` alone at 4 ``tck`` cycles, idle, after one and after three
       runs and during a run, never starting MBIST, a start in the first
       cycle after
   * - ``test=bridge``
     - the APB map, error answers of the core side, the top's shadow and
       active registers, auto-increment, broadcast writes, table words in
       every quarter of both banks, resets across bridge transfers
   * - ``test=mapdelay``
     - map and delay changes with APPLY in mid-traffic, a map change across
       valid phases, delays from 15 to 0 and from 0 to 15, broadcast
       coefficient APPLY and SWAP in mid-traffic with every channel switching
       on the same edge, coefficient sets that take every multiplier digit
   * - ``test=mbist``
     - March C- through the TAP on all 64 macros, a repeated run captured
       right after its start (pending 1, done 0), a start while running, a
       start during core reset, core resets after a run and in mid-run, a
       core reset in the second march element that shows the address order,
       a table write racing a start in 44 trials that reach all three
       outcomes, the run time
   * - ``test=mbist_fault``
     - run twice, with bit 3 of ``u_ch5.u_lut.u_ram_a1`` stuck and with bit
       30 of every macro stuck. The faulty macros' fail bits alone are set,
       through the TAP and in the top's MBIST registers, also across core
       resets around the result transfer in 10 trials.
   * - ``test=tap``
     - IR capture, IDCODE, BYPASS for every unused code, Test-Logic-Reset,
       scans through the pause states

.. list-table:: Top bench results (sign-off checks on this RTL)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - runs
     - 10 of 10 end with BENCH PASS
   * - ``code_pairs_per_cycle``
     - 1.0
   * - ``latency_cycles``, ``latency_spread_cycles``
     - 19, 0
   * - line coverage
     - 99.4%
   * - branch coverage
     - 99.2%
   * - mutants caught
     - 29 of 30, and 20 of 20 in the control set. Mutant 21, which sets the
       bridge's ``outstanding_q`` whenever no command is taken, survives.
       ``make check-bridge-mutant`` proves, in the clocks and reset lengths
       of *Marcy-RFDAC interface* (sections Top ports and Resets at the
       ports), that
       no answer comes without a command outstanding, that no command meets
       an answer and that no command is taken in the first cycle after the
       core half leaves reset, which makes the mutant act as the design.

Coverage is measured from RTL freeze on, which the README declares, and no
line or branch is excluded at either level.

Sign-off checks the benches on the RTL and the netlists, coverage, mutants,
equivalence, crossings, timing in every mode and corner, power, IR drop and
the layout of each level. The verdicts of the release run are in the README
and in run record r012. The project's own checks cover the rest. ``make signoff`` rebuilds both levels from a clean
checkout and runs sign-off and every check below.

.. list-table:: The project's own checks
   :header-rows: 1
   :widths: 26 74

   * - Make target
     - What it shows
   * - ``check-scan``
     - Patterns shift through every chain of both placed netlists, the
       partitions' 32 chains inside the top and the top's own 4, without a
       mismatch.
   * - ``check-fourstate``
     - Started from an unknown state, the RTL and the synthesized netlists of
       both levels have no control output unknown after reset.
   * - ``check-mbist``
     - The bench replays the SVF file of a March C- run through the TAP on
       the routed top with its eight routed partitions. With every macro
       sound, all 64 fail bits are 0 and done is set after 2,568 core
       cycles. With bit 3 of ``u_ch5``'s ``u_ram_a1`` stuck, the stuck run's
       file expects fail bit 41 alone, and the same file fails on sound
       macros.
   * - ``check-flat-timing``
     - The routed top, timed with the routed partition in each of its copies
       by the partition's own parasitics, meets setup and hold in every mode
       at SS and FF, and its code output registers lie within the 30 ps
       window.
   * - ``check-ir``
     - Each rail stays within 3% at 1.25 times the heavier load, by the
       method of the section Power grid and IR drop. Its totals are given
       in the README.
   * - ``check-floorplan``
     - The placed levels meet the floorplan and scan targets (utilization,
       keep-outs, pin sides and code pin order, macro orientation, chains,
       routing layers, the top's margin rows). ``check-floorplan-channel-routed``
       measures the routed partition's utilization within one point of 63%.
   * - ``check-placement-top``
     - Every row cell of the routed top stands on a row, on the site grid,
       without overlap, none under a partition, and only taps and fill in
       the margins beside the partitions.
   * - ``check-scan-capture``
     - A pattern through the scan description writes an alignment entry in
       one capture and reads it in the next. A latch stuck in one entry and
       a stuck entry gate each show at a ``scan_out``, and a single capture
       sees neither.
   * - ``equivalence``
     - The routed netlists of both levels are proved equal to their RTL with
       scan held off, the top with the partition as a box compared at its
       pins.
   * - ``check-bridge-mutant``
     - Two copies of the top's configuration path, the design's and top
       mutant 21's, in the interface's clocks and reset lengths: a proof of
       the three invariants under which the mutant acts as the design, a
       witness that the path serves an access there, a control without
       the reset lengths, which must fail, and with ``pclk`` free to run
       slower, ``reset_3_pclk``, which proves that no access outlives a
       core reset spanning three ``pclk`` edges, and ``reset_2_pclk``,
       which must fail at two (design review, row P1).
