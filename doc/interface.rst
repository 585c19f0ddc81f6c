=====================
Marcy-RFDAC interface
=====================

Marcy-RFDAC is seen at two levels. The top, ``rfdac_top``, connects to the
baseband sample source, the cell arrays of the eight RF-DACs, an APB3 host and
a JTAG tester. Each of its eight partitions, ``rfdac_channel`` (``u_ch0`` to
``u_ch7``), has one channel's samples and codes, a configuration port and an
MBIST port. This document gives every port, register and protocol at both
levels, and the outcome wherever two requests can meet on one address or
resource. The data path itself, the clocks and the resets are described in
*Marcy-RFDAC specification*.

All buses are little-endian bit vectors. A cycle is a ``core_clk`` cycle
unless another clock is named. Edge E is the rising edge at which a
partition's input register captures a request, and cycle c is the cycle that
ends at edge E.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 16 46

   * - Port
     - Dir
     - Width
     - Timing
     - Function
   * - ``core_clk``
     - in
     - 1
     - 904.2 ps
     - core clock, entering at the notch's inner corner
   * - ``pclk``
     - in
     - 1
     - 10 ns
     - APB clock, asynchronous
   * - ``tck``
     - in
     - 1
     - 20 ns
     - TAP clock, asynchronous
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 128 ``core_clk`` cycles, three
       ``pclk`` rising edges and four ``tck`` periods
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low, at least 4 ``pclk`` cycles and 4 ``core_clk``
       cycles
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset, active low, at least 4 ``tck`` cycles and 4 ``core_clk``
       cycles, with ``tck`` running
   * - ``smp_valid[7:0]``
     - in
     - 8
     - 480 ps
     - bit n marks a sample on channel n in this cycle
   * - ``smp_data[255:0]``
     - in
     - 256
     - 480 ps
     - channel n on [32n+31:32n], I on [32n+31:32n+16], Q on [32n+15:32n],
       signed
   * - ``code_i_unary[247:0]``
     - out
     - 248
     - 320 ps
     - channel n on [31n+30:31n]
   * - ``code_i_sign[7:0]``
     - out
     - 8
     - 320 ps
     - bit n is 1 for a negative I code of channel n
   * - ``code_q_unary[247:0]``
     - out
     - 248
     - 320 ps
     - channel n on [31n+30:31n]
   * - ``code_q_sign[7:0]``
     - out
     - 8
     - 320 ps
     - bit n is 1 for a negative Q code of channel n
   * - ``code_trim_i[127:0]``
     - out
     - 128
     - 320 ps
     - channel n on [16n+15:16n]
   * - ``code_trim_q[127:0]``
     - out
     - 128
     - 320 ps
     - channel n on [16n+15:16n]
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - 4 ns
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - 4 ns
     - APB3 control
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - 4 ns
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - 4 ns
     - read data, 0 on error and for writes
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - 4 ns
     - transfer end and error
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - 8 ns
     - sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - 1
     - 8 ns
     - changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift and capture, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - 4 ns
     - 1 in shift, also the test enable of every clock gate
   * - ``scan_in[35:0]``
     - in
     - 36
     - 4 ns
     - [4n+3:4n] to ``u_chn``, [35:32] the top's chains
   * - ``scan_out[35:0]``
     - out
     - 36
     - 4 ns
     - as ``scan_in``, 0 in the RTL

Budgets are input or output delays measured from the mean clock arrival at
the port registers, each in its own clock's domain (scan in the clock of the
shift mode, 10 ns).

Partition ports
===============

Every partition input is registered at its pin and every output comes from a
register. All timing is in ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, pin at the centre of the north edge
   * - ``core_rst_n``
     - in
     - 1
     - raw core reset, synchronized inside by ``u_rst_sync`` (3 stages)
   * - ``smp_valid``
     - in
     - 1
     - sample present in this cycle
   * - ``smp_i[15:0]``, ``smp_q[15:0]``
     - in
     - 16 each
     - signed I and Q sample
   * - ``code_i_unary[30:0]``, ``code_q_unary[30:0]``
     - out
     - 31 each
     - rotated thermometer codes
   * - ``code_i_sign``, ``code_q_sign``
     - out
     - 1 each
     - 1 for a negative code, 0 for a zero code
   * - ``code_trim_i[15:0]``, ``code_trim_q[15:0]``
     - out
     - 16 each
     - trim words from the lookup
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1 each
     - configuration access for one cycle, write when ``cfg_write`` is 1
   * - ``cfg_addr[11:0]``
     - in
     - 12
     - word address
   * - ``cfg_wdata[31:0]``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - answer, three cycles after ``cfg_valid``
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - read data, 0 for writes and errors, and 0 whenever ``cfg_rvalid`` is 0
   * - ``cfg_error``
     - out
     - 1
     - the access was rejected and changed nothing. 0 whenever
       ``cfg_rvalid`` is 0.
   * - ``sts_overload[1:0]``
     - out
     - 2
     - sticky overload flags, [0] I and [1] Q, copies of STATUS bits 1 and 2
   * - ``bist_mode``
     - in
     - 1
     - level, 1 while MBIST owns the macros
   * - ``bist_valid``, ``bist_write``
     - in
     - 1 each
     - MBIST operation and its direction
   * - ``bist_addr[7:0]``
     - in
     - 8
     - word address in every macro
   * - ``bist_data``
     - in
     - 1
     - background bit, copied to all 32 bits of a word (write data or
       expected read data)
   * - ``bist_compare``
     - in
     - 1
     - compare the read data of this operation
   * - ``bist_clear``
     - in
     - 1
     - one-cycle pulse that clears the eight fail bits
   * - ``bist_fail[7:0]``
     - out
     - 8
     - sticky fail bit of macro m (0 to 3 bank A, 4 to 7 bank B)
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - the partition's four chains, ``scan_out`` 0 in the RTL

The top samples every partition's ``sts_overload`` into its OVERLOAD
register, so software can read all sixteen flags at once. Each partition's
STATUS register holds the same flags and clears them.

APB registers
=============

The APB bank runs on ``pclk`` with APB3 timing. An access has a setup cycle
(``apb_psel`` 1, ``apb_penable`` 0) and one or more access cycles
(``apb_penable`` 1), and ends in the access cycle in which ``apb_pready`` is 1.
``apb_pslverr`` and ``apb_prdata`` are valid in that cycle. ``apb_pready`` is 1
in the first access cycle for every register but CFG_DATA. The bank decodes
the access in the setup cycle, so a register write, the sending of a core
request and the answer registers all take effect at the rising edge that ends
the setup cycle. Addresses are byte addresses decoded in full, and every
access is a 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - paddr
     - Name
     - Access
     - Function
   * - 0x000
     - ID
     - R
     - 0x52444301
   * - 0x004
     - STATUS
     - R
     - bit 0 core_ready (both bridge halves out of reset), bit 1 last_error
       (the last CFG_DATA access ended with ``pslverr``), bit 2 busy (a
       request is outstanding in the bridge). Reset 0. The bus waits during
       CFG_DATA, so a read of STATUS sees busy at 0 in normal use.
   * - 0x008
     - CFG_ADDR
     - R/W
     - [11:0] core word address, [15:12] target (0 to 7 channel n, 8
       broadcast to all channels, 9 the top's core registers, 10 to 15
       invalid), [31] auto-increment. Other bits read 0. Reset 0.
   * - 0x00C
     - CFG_DATA
     - R/W
     - A write starts a core write of ``apb_pwdata`` at CFG_ADDR, and a read
       starts a core read. ``apb_pready`` stays 0 until the core side
       answers.
   * - other
     -
     -
     - ``apb_prdata`` 0, ``apb_pslverr`` 1, no effect

A write to ID or STATUS ends with ``pslverr`` and has no effect. A CFG_DATA
access ends at once, in its first access cycle, with ``pslverr`` and without
crossing when the target is invalid, when it is a read with target 8, or when
core_ready is 0. Otherwise it crosses, waits for the answer and ends with
``pslverr`` set to the core's error bit. The bridge takes the answer when its
acknowledge returns and ends the access four ``pclk`` cycles later. A reset of
either domain that clears the answer while it is taken reaches the APB half
within those cycles, so such an access ends with ``pslverr``. The number of
wait cycles depends on the phase of the two clocks, so a bench must not expect
a fixed count. With auto-increment set, CFG_ADDR[11:0] counts up by one,
wrapping within 12 bits, at the edge that sends the request, so after every
CFG_DATA access that crossed, whatever its outcome. Every CFG_DATA access sets
last_error to its own ``pslverr``.

Core registers of the top
=========================

Target 9 addresses ``rfdac_top_regs`` in ``core_clk``. Addresses are word
addresses. ``presetn`` leaves every one of these registers unchanged, and
``core_rst_n`` resets them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Addr
     - Name
     - Access
     - Function
   * - 0x000
     - COMMAND
     - W
     - bit 0 APPLY copies the shadow MAP and DELAY into the active set, for
       all channels at the same edge. Reads return 0.
   * - 0x001
     - MAP
     - R/W
     - shadow map, [3n+2:3n] is the input channel of output channel n. Reset
       0xFAC688 (identity). Bits [31:24] read 0.
   * - 0x002
     - DELAY
     - R/W
     - shadow delays, [4n+3:4n] is the delay of output channel n in samples.
       Reset 0.
   * - 0x003
     - MAP_ACTIVE
     - R
     - map in use
   * - 0x004
     - DELAY_ACTIVE
     - R
     - delays in use
   * - 0x005
     - OVERLOAD
     - R
     - sticky overload flags of every partition, channel n in bits
       [2n+1:2n] (bit 2n the I rail), sampled into a register in every
       cycle. Clear them in each partition's STATUS register. Reset 0.
   * - 0x008
     - MBIST_STATUS
     - R
     - bit 0 done (cleared when a start is accepted), bit 1 running, bit 2
       rejected (a start was seen and not accepted since the last accepted
       start). Reset 0.
   * - 0x009
     - MBIST_FAIL_LO
     - R
     - fail bits 31 to 0
   * - 0x00A
     - MBIST_FAIL_HI
     - R
     - fail bits 63 to 32

Fail bit 8n + m belongs to macro m of ``u_chn``. The fail bits follow the
partitions' sticky bits, so during a run they show the failures found so far.
These registers answer in the cycle of the access, and the master registers
the answer. An access to any other address, or a write to a read-only
register, ends in error and changes nothing. A read of COMMAND returns 0
without error. APPLY takes effect at the edge after the write reaches the
register bank.

Partition registers
===================

Addresses are word addresses on ``cfg_addr``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - Addr
     - Name
     - Access
     - Function
   * - 0x000
     - COMMAND
     - W
     - bit 0 APPLY copies the shadow coefficients into the active set. Bit 1
       SWAP toggles ``active_bank``. Both bits in one write act at the same
       edge. Reads return 0.
   * - 0x001
     - STATUS
     - R/W1C
     - bit 0 ``active_bank`` (R, 0 = A), bit 1 overload I and bit 2 overload
       Q (sticky, a written 1 clears), bit 3 registered ``bist_mode`` (R).
       Reset 0. A flag sets within four cycles of the edge that registers a
       saturated ``u`` or a clipped code, and a written 1 clears it within
       four cycles of the write's edge E.
   * - 0x002
     - INFO
     - R
     - bits [2:0] ``TAPS``
   * - 0x003
     - CONTROL
     - R/W
     - from release 1.2, bit 0 ``MUTE`` sets all 96 code outputs to 0 while
       the data path runs on. Bits [31:1] read 0. Reset 0.
   * - 0x010 + 4k + j
     - COEF
     - R/W
     - shadow coefficient j (0 ii, 1 qi, 2 iq, 3 qq) of tap k (0 to 3) in
       bits [15:0], read back zero-extended. Tap k at or above ``TAPS`` is an
       error. Reset pass-through (ii of tap 0 and qq of tap 0 are 0x4000).
   * - 0x800 + i
     - TABLE_A
     - R/W
     - bank A word i (0 to 1,023), trim_i in [15:0], trim_q in [31:16]
   * - 0xC00 + i
     - TABLE_B
     - R/W
     - bank B word i

Table word i serves the code pair with I magnitude ``i >> 5`` and Q magnitude
``i & 31``. The active coefficients cannot be read. An access ends in error,
changes nothing and returns 0 when its address is unmapped, when it writes
INFO, when it addresses a coefficient of a tap at or above ``TAPS``, when it is
a table access to the active bank, or when it is any table access while the
registered ``bist_mode`` is 1. The check is made when the access reaches the
partition, after its input register.

CONTROL exists from release 1.2 on. In release 1.1 address 0x003 is unmapped,
so an access to it ends in error.

Configuration port protocol
===========================

The configuration master drives one access per cycle at most, holding
``cfg_valid`` at 1 for exactly one cycle with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. Accesses may come back to back, and each gets its own answer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Time
     - Event
   * - cycle c
     - ``cfg_valid`` 1 at the pins with the access
   * - edge E
     - the input register captures the access
   * - cycle c+1
     - the access is checked against ``active_bank`` and ``bist_mode`` as
       they stand after edge E, and a register read takes its value from this
       cycle
   * - edge E+1
     - a register write, W1C, APPLY or SWAP takes effect, and a table access
       is clocked into its shadow-bank macro
   * - edge E+2
     - the answer register loads ``cfg_rvalid`` 1, ``cfg_rdata`` and
       ``cfg_error``
   * - cycle c+3
     - ``cfg_rvalid`` is 1 at the pins for this one cycle

A write followed by a read of the same register in the next cycle returns the
new value. A write of CONTROL takes effect at edge E+1, and the output
register loads 0 in all 96 code bits at every edge from E+2 on while ``MUTE``
is 1. A write that clears ``MUTE`` acts alike, so the data path's codes are
loaded again from edge E+2.
After a SWAP at edge E+1 the first data-path read from the new
active bank is clocked into its macro at edge E+2, and its trim word reaches
the code outputs at edge E+4. After an APPLY at edge E+1 the first products
built with the new coefficients are registered at edge E+2 and reach the code
outputs at edge E+13. Every tap of one output uses the same set. While the
partition is in reset it answers nothing and its outputs are 0, so the master
records an error.

MBIST port protocol
===================

The top's MBIST controller drives the MBIST port of every partition from its
own registers through one stage register beside each partition
(``u_bist_stage0`` to ``u_bist_stage7``), so every partition sees each
operation in the same cycle. The fail bits return through the same stage
registers.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Time
     - Event
   * - cycle b
     - ``bist_mode``, ``bist_valid``, ``bist_write``, ``bist_addr``,
       ``bist_data``, ``bist_compare`` and ``bist_clear`` at the pins
   * - edge B
     - the collar registers them. From here, while the registered
       ``bist_mode`` is 1, all eight macros take their inputs from MBIST.
   * - edge B+1
     - every macro performs the operation with ``ce`` = ``bist_valid``,
       ``we`` = ``bist_write``, ``addr`` = ``bist_addr`` and write data of
       32 copies of ``bist_data``. A registered ``bist_clear`` empties the
       eight fail bits, and wins over a fail bit set at the same edge.
   * - edge B+2
     - when the operation was a read that was issued (registered
       ``bist_mode`` and ``bist_valid`` 1, ``bist_write`` 0) with
       ``bist_compare`` 1, each macro's read data is compared with 32 copies
       of the operation's ``bist_data``, and a mismatch sets that macro's
       fail bit, seen on ``bist_fail`` after this edge
   * - edge B+3
     - when ``bist_mode`` was registered as 1 at edge B, the code outputs
       show trim words of 0 from this edge on

Operations are applied and compared only while the registered ``bist_mode``
is 1. Idle cycles and writes are never compared, whatever ``bist_compare``
and ``bist_data`` hold. The fail bits are cleared by ``bist_clear`` and by the
partition reset, and by nothing else. If the registered ``bist_mode`` falls
at edge F, the trim words stay 0 at the code outputs up to and including edge
F+2, and the data path's trim words return from edge F+3. The controller
raises ``bist_mode`` together with the ``bist_clear`` pulse, one cycle before
the first operation, and lowers it eight cycles after the last operation,
when the last compare has returned.

.. list-table:: March C- as driven
   :header-rows: 1
   :widths: 12 22 22 44

   * - Element
     - Order
     - Operations
     - Port values per operation
   * - 1
     - up (0 to 255)
     - w0
     - valid 1, write 1, data 0, compare 0
   * - 2
     - up
     - r0, w1
     - read with data 0 and compare 1, then write with data 1
   * - 3
     - up
     - r1, w0
     - read data 1, write data 0
   * - 4
     - down (255 to 0)
     - r0, w1
     - read data 0, write data 1
   * - 5
     - down
     - r1, w0
     - read data 1, write data 0
   * - 6
     - up
     - r0
     - read data 0

One operation runs per cycle, 2,560 in all, and ``bist_clear`` is pulsed
before the first. The run leaves every word of both banks at 0.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The IR
captures 0b0001, and Test-Logic-Reset selects IDCODE. The block has no pads,
so there is no boundary-scan register. IDCODE bits 11:1 are 0, because the
block has no JEP106 manufacturer code, so the IDCODE does not meet IEEE 1149.1
in that field. ``tap_tdo`` is 0 outside Shift-IR and Shift-DR. Entering
Test-Logic-Reset through ``tap_tms`` resets the IR only, while ``trst_n`` also
resets the start toggle, ``pending`` and the result copy. Data registers shift
LSB first.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - IR
     - Instruction
     - DR bits
     - Capture and update
   * - 0b0001
     - IDCODE
     - 32
     - captures 0x1DAC7001
   * - 0b1000
     - MBIST_CTRL
     - 1
     - captures 0. Update-DR with the bit at 1 toggles ``start_req`` at the
       rising ``tck`` edge that leaves Update-DR, clears the result copy
       (done, rejected and fail bits 0) and sets ``pending``. Update-DR with
       0 does nothing.
   * - 0b1001
     - MBIST_STATUS
     - 67
     - captures bit 0 done, bit 1 rejected, bit 2 pending, bits [66:3] fail
       bits 63 to 0
   * - 0b1111
     - BYPASS
     - 1
     - captures 0
   * - other
     - BYPASS
     - 1
     - captures 0

To run MBIST you load MBIST_CTRL, shift a 1 and pass Update-DR, then load
MBIST_STATUS and capture it until ``pending`` is 0. The core side sees the
start three to four cycles after that edge. A run takes 2,568 core cycles from
the edge that accepts the start (2.32 us, about 116 ``tck`` periods). Its
result then crosses to ``tck`` and is shown after a window of four ``tck``
cycles in which no core reset arrives, about seven ``tck`` periods after the
run ends. A core reset inside that window leaves ``pending`` at 1.

.. list-table:: Reading MBIST_STATUS
   :header-rows: 1
   :widths: 10 12 12 66

   * - done
     - rejected
     - pending
     - Meaning
   * - 0
     - 0
     - 1
     - the latest start has no result yet, and the fail bits are not valid
   * - 1
     - 0
     - 0
     - the run of the latest start is complete, and the fail bits are its
       result
   * - 0
     - 1
     - 0
     - the latest start was not accepted because a run was in progress, or
       a configuration access was outstanding or arrived in the same cycle,
       so start again. No fail bits are returned.
   * - 0
     - 0
     - 0
     - no start since ``trst_n``

If ``pending`` is still 1 more than 3,000 core cycles (about 2.7 us, 136
``tck`` periods) after the start, a core reset absorbed the start or cut the
run, and you start again.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - While its logic is in reset
     - First accepted
   * - samples
     - dropped during ``core_rst_n``, codes and trim words 0. After
       ``core_rst_n`` rises, the trim outputs stay 0 up to the seventh
       ``core_clk`` edge and show the data path's words from the eighth.
     - the sample captured at the sixth ``core_clk`` edge after
       ``core_rst_n`` rises
   * - APB
     - during ``presetn`` every access ends with ``pslverr``, ``apb_prdata``
       0 and no effect. One that starts in the reset ends in its first access
       cycle, and a CFG_DATA access that is waiting when the reset reaches
       the APB half ends one ``pclk`` cycle after that. During ``core_rst_n``
       CFG_DATA ends at once with ``pslverr`` and nothing crosses, while ID,
       STATUS and CFG_ADDR work normally.
     - any register from the fifth ``pclk`` edge after ``presetn`` rises.
       CFG_DATA once STATUS bit 0 (core_ready) reads 1.
   * - TAP
     - held in Test-Logic-Reset during ``trst_n``. Hold ``tap_tms`` at 1
       while ``trst_n`` rises.
     - a start at any Update-DR after ``trst_n`` rises, since reaching
       Update-DR takes more ``tck`` cycles than the reset needs to release
   * - MBIST start
     - absorbed during ``core_rst_n`` or ``trst_n``, and for three cycles
       after the synchronized reset releases, without a run and without
       setting rejected
     - a toggle whose synchronized copy changes at the eighth ``core_clk``
       edge after ``core_rst_n`` (or ``trst_n``) rises, or later
   * - configuration port
     - no answer, outputs 0
     - an access captured at the sixth edge after ``core_rst_n`` rises
   * - MBIST port
     - registered inputs 0, fail bits 0
     - as the configuration port

You must hold ``core_rst_n`` low for at least 128 ``core_clk`` cycles, across
at least three rising edges of ``pclk`` and for at least four ``tck``
periods, ``presetn`` for at least 4 ``pclk`` cycles and 4 ``core_clk`` cycles,
and ``trst_n`` for at least 4 ``tck`` cycles and 4 ``core_clk`` cycles, with
``tck`` running. Each figure covers a clock that the reset must clear, so
with a clock slower than its rated period the longest of them binds: with
``tck`` at 20 MHz the four ``tck`` periods (200 ns) are longer than the 128
core cycles (115.7 ns). The APB half of the bridge clears its request at the
third ``pclk`` edge after ``core_rst_n`` falls. If
the core half leaves reset before that edge, a CFG_DATA access that meets the
reset, or the completed access before it, is carried out after the release,
once or twice. A reset longer than three ``pclk`` periods spans three edges
at any phase. At the specified 10 ns the 128 cycles (115.7 ns) span 11 or 12
``pclk`` edges, and they are enough for any ``pclk`` of 27 MHz or faster.
With a slower ``pclk`` you hold ``core_rst_n`` for longer than three of its
periods. ``make check-bridge-mutant`` proves the bound with ``pclk`` free to
run at 100 MHz or any slower rate. Its job ``reset_3_pclk`` proves that no
command reaches the core side after a release unless an APB access started
after it, and its job ``reset_2_pclk`` fails with a trace in which a reset
across two ``pclk`` edges lets such an access through.

These figures hold in the functional modes. In test mode (``test_mode`` = 1)
every reset synchronizer is bypassed, the minimum lengths do not apply, and a
reset of one cycle clears every register.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - a table read or write to the active bank
     - error, nothing changes, read data 0. At the APB ``pslverr`` and
       last_error.
   * - a shadow-bank table access while the data path reads the active bank
     - both proceed in the same cycle, on different macros
   * - SWAP, then a table access in the next cycle
     - accesses act in order of arrival, and the table access is checked
       against the new active bank
   * - a table write accepted just before a SWAP
     - it is written at its own edge E+1, before the data path reads that
       bank from the SWAP's edge E+2 on
   * - SWAP and APPLY in one COMMAND write
     - both at edge E+1. The new table shows at the outputs from edge E+4 and
       the new coefficients from edge E+13, so outputs in between carry new
       trim words with codes from the old coefficients.
   * - SWAP and APPLY as separate writes
     - each acts at its own edge, in order of arrival
   * - APPLY or SWAP as a broadcast
     - the same edge in every partition. A SWAP sent to one partition changes
       that partition alone.
   * - a broadcast table write where some partitions have that bank active
     - those partitions reject it and the others write it, and the APB access
       ends with ``pslverr``
   * - a COEF write and APPLY
     - in order of arrival. APPLY copies the shadow set as it stands at its
       edge.
   * - a STATUS write of 1 and a flag set at the edge at which the write
       takes effect (from a saturated ``u`` or clipped code registered one
       edge earlier)
     - the flag stays 1, because setting wins over clearing
   * - STATUS cleared while the data path still overloads, or while samples
       have stopped after an overloading input
     - the flag sets again at once. The interpolator keeps its last four
       samples until valid samples arrive, so the flags stop only after at
       least four valid samples that do not overload it, such as zeros, or
       after a reset.
   * - a MAP or DELAY change in mid-traffic
     - nothing moves until APPLY, which switches all channels at one edge.
       Samples stay whole. A delay step repeats or skips that many samples
       once, and a map change can add or drop one sample in that period.
   * - a MAP or DELAY write and APPLY
     - in order of arrival. APPLY copies the shadows as they stand.
   * - a table write and the cycle in which MBIST starts, write first
     - the master is busy until its answer returns, so a start seen then is
       rejected (rejected 1, no run). The write ends OKAY and is in the
       table. A later accepted run overwrites the whole table.
   * - a table write and the cycle in which MBIST starts, both reaching
       the core side in the same cycle
     - the request makes the master busy, so the start is rejected (rejected
       1, no run). The write ends OKAY and is in the table.
   * - a table write and the cycle in which MBIST starts, start first
     - the start is accepted, ``bist_mode`` reaches the partition no later
       than the write, and the write ends with ``pslverr`` and changes
       nothing
   * - a non-table access during MBIST
     - served normally, including SWAP, APPLY and the top's MBIST_STATUS
   * - samples during MBIST
     - processed normally with trim words 0
   * - an APB access during ``presetn``
     - ends at once with ``pslverr``, no effect
   * - a CFG_DATA access waiting when ``presetn`` asserts
     - ends with ``pslverr`` and ``apb_prdata`` 0 one ``pclk`` cycle after
       the reset reaches the APB half, at the fourth or fifth rising edge of
       ``pclk`` after ``presetn`` falls, unless its answer came before, and
       has no effect in the bank (last_error keeps its reset value). A host
       that holds the transfer through the reset, as APB3 requires of a host
       that ``presetn`` does not reset, is therefore answered. If the core
       side had taken the access, it completes there whole and its answer is
       dropped, otherwise it is dropped whole. It is never replayed.
   * - CFG_DATA during ``core_rst_n``
     - ends at once with ``pslverr``, nothing crosses
   * - a CFG_DATA access waiting when ``core_rst_n`` asserts
     - ends with ``pslverr`` when the APB half enters reset. The core side
       executed it whole or not at all, and never executes it after the
       release.
   * - a reset of either domain while the APB half takes the answer
     - the access ends with ``pslverr``, because the reset reaches the APB
       half within the four ``pclk`` cycles between taking the answer and
       ending the access
   * - an MBIST start during ``core_rst_n``
     - absorbed, no run, tables unchanged. The TAP keeps ``pending`` at 1.
   * - ``core_rst_n`` during a run
     - the run stops, ``bist_mode`` falls, the fail bits clear and the tables
       hold partly written data until reloaded. The TAP keeps ``pending`` at
       1 and receives no result.
   * - ``core_rst_n`` while a result crosses to the TAP, or within the four
       ``tck`` cycles after the TAP takes it
     - the TAP does not show it and keeps ``pending`` at 1 until the next
       start. The core reset does not clear the TAP's result copy.
   * - a start while MBIST runs
     - rejected. The run goes on and its result shows in the top's
       MBIST_STATUS and MBIST_FAIL registers, but the TAP takes only the
       rejection.
   * - a start while a configuration access is outstanding, or in the cycle
       in which a request reaches the master
     - rejected, with done 0, rejected 1 and no fail bits at the TAP
   * - a second start before the first has a result
     - the TAP takes only the result for the latest start
   * - ``trst_n`` alone
     - no run starts, and the core side is unchanged
   * - ``trst_n`` during a run
     - the TAP resets, the run goes on to its end, and its result is not
       taken by the TAP, which reads done 0, rejected 0 and pending 0 until
       the next start
   * - a registered ``bist_clear`` and a fail bit set at the same edge (a
       failing read registered one edge before the clear)
     - the clear wins. The controller never sends both.
