Huallaga-REG interface
======================

This is what a user of the block sees at its ports and registers. The
function behind it is specified in the design plan (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 135 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - register clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``cam_valid``
     - in
     - 1
     - ``clk``
     - camera beat valid
   * - ``cam_sol``
     - in
     - 1
     - ``clk``
     - first beat of a row
   * - ``cam_sof``
     - in
     - 1
     - ``clk``
     - row is the first of a press run (with ``cam_sol``)
   * - ``cam_data``
     - in
     - 32
     - ``clk``
     - four scan pixels, pixel 0 in bits 7:0
   * - ``ref_valid``
     - in
     - 1
     - ``clk``
     - reference word valid
   * - ``ref_sol``
     - in
     - 1
     - ``clk``
     - first word of a reference row
   * - ``ref_sof``
     - in
     - 1
     - ``clk``
     - first word of a run's reference image
   * - ``ref_data``
     - in
     - 64
     - ``clk``
     - eight reference pixels, pixel 0 in bits 7:0
   * - ``ref_ready``
     - out
     - 1
     - ``clk``
     - the fill accepts the word
   * - ``align_valid``
     - out
     - 1
     - ``clk``
     - aligned word valid
   * - ``align_sol``
     - out
     - 1
     - ``clk``
     - aligned word of beat 0
   * - ``align_data``
     - out
     - 64
     - ``clk``
     - scan pixels in 31:0, aligned reference pixels in 63:32
   * - ``segment_valid``
     - out
     - 1
     - ``clk``
     - segment word valid
   * - ``segment_data``
     - out
     - 32
     - ``clk``
     - segment word (design plan, Output words)
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - enables every clock gate and bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs

Every output is driven from a register. Inputs are sampled on the rising
edge of their clock.

Camera
------

The camera sends a row as 512 beats with ``cam_valid`` high on consecutive
cycles, ``cam_sol`` on the first beat and ``cam_sof`` on the first beat of a
run's first row. At least 32 idle cycles separate a row's last beat from the
next ``cam_sol`` beat, so the sustained rate is one row per 544 cycles. The block
never back-pressures the camera. Which rows are processed and what counts as
a framing error is in the design plan (Run start and framing).

Reference fill
--------------

The fill is a valid/ready stream. A word transfers at an edge where
``ref_valid`` and ``ref_ready`` are both high. The source must hold a word
and its flags until it transfers. ``ref_ready`` is a register and depends
only on the fill's state, never on ``ref_valid``:

``ref_ready = run_active and (seeking or (not holding and next_row < base + 8))``

where ``seeking`` is high from a run start until the ``ref_sof`` word is
taken (discarded words are not framing errors), ``holding`` is high while a next run's ``ref_sof`` word waits in the
input buffer, and ``next_row`` is the row of the next word to be written.
``ref_ready`` is low while ``rst_n`` is low, after a core reset until a run
starts, and while no run is active.

A run start takes effect at one ``clk`` edge, at which RUN[8] and RUN[11]
are set, RUN[9] clears and ``ROW_COUNT[15:0]`` clears. The fill follows one
cycle later, when ``ref_ready`` rises, RUN[10] is set, and ``base`` and
``ROW_COUNT[31:16]`` clear. RUN[10] stays clear if a held ``ref_sof`` word,
or one that transfers at that edge, becomes word 0 of row 0.

A row whose last word transfers at edge ``e`` is resident for a residency
check at cycle ``e + 2`` or later. ``base`` changes at cycle 539 of each
processed camera row, and ``ref_ready`` follows it in the same cycle.

Output streams
--------------

The aligned-word and segment-word streams have no ready: the downstream
comparator takes every word. For a processed row ``align_valid`` is high for
512 consecutive cycles, ``L = 44`` cycles after the row's beats, with
``align_sol`` on the first. ``segment_valid`` is high for one cycle every
eight, with the aligned words of beats ``0, 8, ..., 504``. Between rows both
valids are low and the data outputs are zero. Dropped rows produce no
output.

Register port
-------------

A four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until
``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
high. The requester then drops ``reg_req``, and ``reg_ack`` falls after it.
The requester may raise the next ``reg_req`` once ``reg_ack`` is low. An
access takes about two ``reg_clk`` cycles plus four ``clk`` cycles each way,
about 140 ns.

.. list-table:: Registers (word addresses, 32-bit data)
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``ID``
     - R
     - [31:16] 0x4852, [15:8] 0x01, [7:0] ``W``
   * - 0x01
     - ``RUN``
     - RW
     - write [7:0]: run number. Read: [7:0] current run number (0), [8] run active, [9] run start pending, [10] fill seeking ``ref_sof``, [11] waiting for the run's first row. The current number changes when the write is performed. [10] clears at the edge at which the ``ref_sof`` word transfers, and [11] at the edge that samples the run's first processed ``cam_sol`` beat.
   * - 0x02
     - ``GAIN``
     - RW
     - [7:0] left-neighbour gain ``g`` (0x40), [15:8] drift gain ``gd`` (0x40), Q0.8
   * - 0x03
     - ``PROC_NOISE``
     - RW
     - [6:0] x (0x02), [14:8] y (0x02), Q3.4
   * - 0x04
     - ``MEAS_NOISE_X``
     - RW
     - four 8-bit entries, entry ``i`` in bits ``8i+7:8i`` (0x02040810), Q4.4
   * - 0x05
     - ``MEAS_NOISE_Y``
     - RW
     - as ``MEAS_NOISE_X`` (0x02040810)
   * - 0x06
     - ``CONF``
     - RW
     - [7:0] confidence threshold (0x10), [10:8] re-centre rows (3, 0 disables)
   * - 0x07
     - ``INIT_POS``
     - RW
     - [11:0] ``pos_x``, [27:16] ``pos_y`` (0)
   * - 0x08
     - ``INIT_DRIFT``
     - RW
     - [7:0] ``drift_x``, [21:16] ``drift_y`` (0)
   * - 0x09
     - ``INIT_VAR``
     - RW
     - [6:0] ``var_x`` (0x40), [14:8] ``var_y`` (0x40)
   * - 0x0A
     - ``INJECT_LO``
     - RW
     - code-bit flip mask, bits 31:0 (0)
   * - 0x0B
     - ``INJECT_HI``
     - RW
     - code-bit flip mask, bits 63:32 (0)
   * - 0x0C
     - ``INJECT_CTRL``
     - RW
     - [5:0] segment, [8] armed (0); cleared when the injected write happens
   * - 0x10
     - ``ECC_CORRECTED``
     - R, write clears
     - [15:0] count (0)
   * - 0x11
     - ``ECC_UNCORRECTABLE``
     - R, write clears
     - [15:0] count (0)
   * - 0x12
     - ``ROWS_DROPPED``
     - R, write clears
     - [15:0] count (0)
   * - 0x13
     - ``CAM_FRAMING``
     - R, write clears
     - [15:0] count (0)
   * - 0x14
     - ``REF_FRAMING``
     - R, write clears
     - [15:0] count (0)
   * - 0x15
     - ``NOT_RESIDENT``
     - R, write clears
     - [15:0] count (0)
   * - 0x16
     - ``RECENTRED``
     - R, write clears
     - [15:0] count (0)
   * - 0x17
     - ``ROW_COUNT``
     - R
     - [15:0] camera rows processed in the run, [31:16] reference rows completed in the run

Unmapped addresses read as zero and ignore writes. Bits outside the listed
fields read as zero and ignore writes. Counters saturate at 0xFFFF. Every
register resets with ``rst_n``.

A count moves a fixed time after its event. Cycle ``8 s + t`` of a row is
``t`` cycles after the edge that samples beat 0 of segment ``s`` (design
plan, Cycle plan). The table gives the first cycle in which the register
holds the new value.

.. list-table::
   :header-rows: 1

   * - Register
     - New value held from
   * - ``ROWS_DROPPED``
     - one cycle after the edge that samples the dropped row's ``cam_sol`` beat
   * - ``CAM_FRAMING``
     - one cycle after the edge that samples the faulty beat (the ``cam_sol`` beat for a ``cam_sof``)
   * - ``REF_FRAMING``
     - two cycles after the faulty word's transfer edge
   * - ``NOT_RESIDENT``
     - cycle ``8 s + 2`` of the row, for segment ``s``
   * - ``RECENTRED``, ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE``
     - cycle ``8 s + 34`` of the row, for segment ``s``
   * - ``ROW_COUNT[15:0]``
     - the edge that samples a processed row's ``cam_sol`` beat
   * - ``ROW_COUNT[31:16]``
     - one cycle after the edge at which a reference row's last word transfers

A RUN write starts a run when no run is active and none is pending, or when
its run number differs from the current one. A write that repeats the
current number is ignored, so a requester that repeats a run-start write
after a register-port reset starts the run only once. Other accesses may be
repeated after a reset of either side and are harmless when repeated.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - parameter write (``GAIN`` to ``CONF``) while a row is in flight
     - the tracker samples the parameters at each row's beat 0, so the write takes effect from the next row that starts after the access is performed
   * - ``INIT_*`` write
     - sampled at a run start; a write after the run start has no effect until the next run
   * - ``INJECT_CTRL`` write while an injection is armed
     - the new segment and mask replace the armed ones
   * - ``INJECT_CTRL`` write performed at cycle ``8 s + 35`` of a row, the field-store write of the armed segment ``s`` (design plan, Cycle plan)
     - segment ``s``'s write is injected, and the written segment and arm bit take effect from the next field-store write
   * - counter increment in the same ``clk`` cycle as a clear
     - the counter becomes 1, so no event is lost
   * - counter increment in the same ``clk`` cycle as a read
     - the read returns the value before the increment
   * - RUN write while a row is in progress
     - the run start is pending until the pipeline is idle (design plan, Run start and framing); rows arriving meanwhile are dropped
   * - fill of a row into a bank while a window fetch runs
     - never on one bank: the fetch reads only resident rows and the fill writes only a row that is not resident
   * - next run's ``ref_sof`` word while the fill is busy
     - held in the input buffer, ``ref_ready`` low, until the run start
   * - field-store read and write
     - on fixed cycles that never meet for any legal line gap
   * - ``rst_n`` asserted during a register transfer, before the core performed the access
     - the request is held without an acknowledge and performed once the core is out of reset
   * - ``rst_n`` asserted after the core performed the access, before ``reg_ack`` rose
     - the access may be performed a second time after the reset
   * - ``rst_n`` asserted after ``reg_ack`` rose
     - the access is not repeated; ``reg_ack`` falls after ``reg_req`` falls as usual
   * - ``reg_rst_n`` asserted during a transfer
     - ``reg_ack`` falls, the core side returns to idle when it sees the request drop; a requester that still holds ``reg_req`` when the reset ends has its access performed (again)

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so the logic leaves reset at the second
rising edge of its clock at which the pin is high. In ``test_mode`` the
synchronizers pass the pin straight through.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - While asserted
   * - ``rst_n``
     - 6 ``clk`` cycles
     - ``ref_ready`` low, camera beats dropped, both output streams idle with zero data, register requests held without acknowledge; after it, no run is active until a run start
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - ``reg_req`` not sampled, ``reg_ack`` low

A core reset clears the run, the stripe, the counters and every register.
The field store keeps its contents, but a new run's first row does not read
them. A register-port reset leaves the core running.
