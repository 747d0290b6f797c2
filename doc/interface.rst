ancud-ldpc interface specification
==================================

ancud-ldpc has one LLR ingress from the MIMO demapper, one egress to the MAC, a
deadline strobe from PHY timing and a 32-bit register port. All of them except
the register port run on ``clk_core`` (1.0 GHz), and the register port runs on
``clk_cfg`` (250 MHz), asynchronous to it. Every input is sampled at the rising
edge of its clock, and every output comes from a register. A transfer on a
valid/ready pair happens at each rising edge at which both are high, and only
then.

In this document a signal is "in cycle c" when it is high at the port during
cycle c, so that the rising edge that ends cycle c samples it.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - register-port clock, 250 MHz, or any rate down to 125 MHz,
       asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - reset of the core domain, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - reset of the register-port domain, active low
   * - ``llr_valid``
     - in
     - 1
     - clk_core
     - an ingress beat is offered
   * - ``llr_ready``
     - out
     - 1
     - clk_core
     - the design takes a beat at this edge if one is offered
   * - ``llr_data``
     - in
     - 405
     - clk_core
     - 81 LLRs of one block column, lane k at [5k+4:5k]
   * - ``llr_first``
     - in
     - 1
     - clk_core
     - first beat of a codeword, carries the header
   * - ``llr_ppdu_start``
     - in
     - 1
     - clk_core
     - header: the codeword starts a PPDU
   * - ``llr_code``
     - in
     - 4
     - clk_core
     - header: code number ``{size, rate}``
   * - ``llr_user``
     - in
     - 4
     - clk_core
     - header: user, 0 to 15
   * - ``llr_seq``
     - in
     - 12
     - clk_core
     - header: the source's sequence number, carried to ``out_seq``
   * - ``out_valid``
     - out
     - 1
     - clk_core
     - an egress beat is offered
   * - ``out_ready``
     - in
     - 1
     - clk_core
     - the MAC takes the beat at this edge
   * - ``out_data``
     - out
     - 81
     - clk_core
     - hard decisions of one information column, natural order
   * - ``out_first``
     - out
     - 1
     - clk_core
     - beat of column 0
   * - ``out_last``
     - out
     - 1
     - clk_core
     - beat of column Kb - 1
   * - ``out_user``
     - out
     - 4
     - clk_core
     - the codeword's ``llr_user``
   * - ``out_seq``
     - out
     - 12
     - clk_core
     - the codeword's ``llr_seq``, unchanged
   * - ``out_parity_ok``
     - out
     - 1
     - clk_core
     - the codeword's syndrome was confirmed zero
   * - ``dl_strobe``
     - in
     - 1
     - clk_core
     - the SIFS deadline nears, lower the iteration limit
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - register access request, four-phase
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - clk_cfg
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - the access is complete
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - read data, valid while ``cfg_ack`` is high, 0 for a write
   * - ``cfg_error``
     - out
     - 1
     - clk_cfg
     - the access failed, valid while ``cfg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``scan_in``
     - in
     - 40
     - shift
     - chain inputs, 4e to 4e + 3 for engine e, 32 to 39 for the top
   * - ``scan_out``
     - out
     - 40
     - shift
     - chain outputs, same numbering

With ``ENGINES`` below 8 the scan ports of the missing engines are still
present and unused.


Ingress
-------

A codeword is exactly 24 beats, block columns 0 to 23 in order. Lane k of a
beat holds the LLR of variable b x Z + k for beat b, as 5-bit two's complement,
where a negative LLR favours a one. Lanes at or above Z are ignored.

The header (``llr_ppdu_start``, ``llr_code``, ``llr_user``, ``llr_seq``) is
sampled with the beat that has ``llr_first`` high and ignored on other beats.
``llr_code`` holds a code number as listed in the specification, section
Codes, and size 3 is invalid.

- The source may raise and lower ``llr_valid`` at will. ``llr_ready`` never
  depends on ``llr_valid`` in the same cycle.
- ``llr_ready`` is low while the staging buffer is full.
- A beat with ``llr_first`` high before the current codeword has all 24 beats
  ends that codeword, which is counted as dropped, and begins the next one.
- Ingress takes in every beat of a codeword whose code is invalid, counts the
  codeword as dropped and never dispatches it.
- A beat without ``llr_first`` outside a codeword, after a core reset or
  beyond a codeword's 24th beat, is dropped. Each run of such beats counts
  once. A run ends at the next beat with ``llr_first`` high or at a core
  reset. Cycles without a beat do not end it.
- After a core reset, beats are therefore dropped until the next beat with
  ``llr_first`` high.

``llr_seq`` is compared with the previous number of the same user at the first
beat of every codeword with a valid code. ``llr_seq`` = previous + 1 (mod 4096)
is normal, ``llr_seq`` = previous is a repeat, and any other value is a gap.
After a core reset, a user's first codeword only records its number and
raises no flag. A repeat or gap sets the user's sticky bit in ``SEQ_REPEAT`` or
``SEQ_GAP``, and nothing is held back.


Egress
------

Each delivered codeword is Kb beats, information columns 0 to Kb - 1 in order
(12, 16, 18 or 20 beats for rates 1/2, 2/3, 3/4 and 5/6).

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``out_data[k]``
     - hard decision of variable j x Z + k for column j, 0 for k >= Z
   * - ``out_first``
     - 1 on column 0 only
   * - ``out_last``
     - 1 on column Kb - 1 only
   * - ``out_user``, ``out_seq``, ``out_parity_ok``
     - the codeword's values, the same on every beat

- Once ``out_valid`` is high, it and every egress output hold until the beat
  is taken, for any length of ``out_ready`` low.
- The beats of one codeword are never interleaved with another's. They need
  not be consecutive.
- Within a user, codewords leave in the order in which they were dispatched,
  which is their arrival order, whatever their ``llr_seq``. Between users the
  order is free.
- ``out_parity_ok`` is 1 only when a read-only pass over the final posteriors
  found every parity check satisfied.


Deadline strobe and iteration limit
-----------------------------------

The top keeps one live iteration limit for all engines. It changes on two
events, taken in the order of the clock edges at which they happen at the pins.

- PPDU start. When a beat with ``llr_first`` and ``llr_ppdu_start`` high and a
  valid code is taken, the limit becomes ``ITER_MAX``. This holds even when
  the codeword is later aborted. A first beat with an invalid code leaves the
  limit alone.
- Deadline step. At each step, if the limit is above ``ITER_MIN``, the limit
  becomes the larger of ``ITER_MIN`` and limit - ``ITER_STEP``. A strobe never
  raises the limit.

Which edges of ``dl_strobe`` are steps depends on the release.

- Release 1.3. A step is an edge at which ``dl_strobe`` is high after an edge
  at which it was low (a rising edge). A strobe that stays high is one step,
  however long it is held, so a strobe high in two consecutive cycles counts
  once. Two strobes with at least one low edge between them are two steps.
- Release 1.2 and earlier. Every edge at which ``dl_strobe`` is high is a
  step. A strobe held high for n cycles counts n times, and two one-cycle
  strobes in consecutive cycles count twice.

The following rules hold in both releases, with steps as each release counts
them.

- A step at the edge that takes a PPDU-start beat, or at the edge after it,
  is lost, and the limit is ``ITER_MAX``. A step at any earlier edge is
  applied and then replaced by ``ITER_MAX``.
- After a core reset the limit becomes ``ITER_MAX`` when the configuration
  sent after the reset lands. Strobes during the reset are ignored. The strobe
  port register reads 0 from E4 until F, so in release 1.3 a strobe that is
  high at F is a rising edge at F. Its step is replaced by ``ITER_MAX`` when
  the configuration lands, like any step before the landing.
- A write to ``ITER`` does not change the limit itself. A new ``ITER_MAX`` is
  used at the next PPDU start, and new ``ITER_MIN`` and ``ITER_STEP`` values at
  the next step.
- A new limit reaches every engine within 40 cycles of its event, and an
  engine decision inside that time may use the old or the new value.
- An engine treats a limit of 0 as 1.


Register port
-------------

An access is a four-phase handshake on ``clk_cfg``.

1. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable, and holds all four until ``cfg_ack`` is high.
2. The design raises ``cfg_ack`` when the access is complete. ``cfg_rdata``
   and ``cfg_error`` are valid for as long as ``cfg_ack`` is high.
3. The master lowers ``cfg_req``.
4. The design lowers ``cfg_ack`` after it has sampled ``cfg_req`` low. The
   master raises its next request only after it has seen ``cfg_ack`` low.

An access to a ``clk_cfg`` register, and an access to a core register while
the core is in reset, has ``cfg_ack`` high from the edge that first samples
``cfg_req`` high.

The design's behaviour is undefined when the master breaks these rules.

Register map
~~~~~~~~~~~~

Only the nine word addresses below exist. An access to any other address,
unaligned ones included, completes with ``cfg_error`` = 1 and ``cfg_rdata`` = 0,
and a write there is ignored. A write to a read-only register is ignored and
completes without error. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 8 16 46

   * - Address
     - Name
     - Domain
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``ID``
     - cfg
     - RO
     - 0x4C445043
     - [31:0] the characters "LDPC"
   * - 0x04
     - ``CTRL``
     - cfg
     - RW
     - 0x00000011
     - [0] ``EARLY_STOP`` (1), [6:4] ``OFFSET`` (1)
   * - 0x08
     - ``ITER``
     - cfg
     - RW
     - 0x00010208
     - [3:0] ``ITER_MAX`` (8), [11:8] ``ITER_MIN`` (2), [19:16]
       ``ITER_STEP`` (1)
   * - 0x0C
     - ``CONFIG``
     - cfg
     - RO
     - ``ENGINES``
     - [3:0] ``ENGINES``
   * - 0x10
     - ``SEQ_GAP``
     - core
     - RW1C
     - 0
     - [15:0] sticky gap flag of each user
   * - 0x14
     - ``SEQ_REPEAT``
     - core
     - RW1C
     - 0
     - [15:0] sticky repeat flag of each user
   * - 0x18
     - ``DONE_COUNT``
     - core
     - RO
     - 0
     - [31:0] codewords delivered, wraps
   * - 0x1C
     - ``FAIL_COUNT``
     - core
     - RO
     - 0
     - [31:0] codewords delivered with ``out_parity_ok`` = 0, wraps
   * - 0x20
     - ``DROP_COUNT``
     - core
     - RO
     - 0
     - [31:0] codewords dropped at ingress, wraps

- ``CTRL`` and ``ITER`` live on the ``clk_cfg`` side, and a write to either
  completes there. The core holds a copy of both as one configuration, which
  is sent after every write, after a register-port reset and when the core
  leaves reset. The transfer takes some cycles after the write's ``cfg_ack``
  rises and lands within 8 ``clk_cfg`` cycles of it. The configuration sent
  after a reset lands within 8 ``clk_cfg`` cycles of that reset's F (the later
  F when both resets overlap). Until it lands the core decides with the old
  values. Writes closer together than a transfer may be merged, so that the
  core sees only the latest values, and the fields of both registers always
  change together.
- Accesses to core registers cross to ``clk_core`` and back by handshake.
- A flag or count changes within 4 ``clk_core`` cycles of the edge that takes
  the beat that causes it, and a run of beats outside a codeword counts at its
  first beat. A read of a core register returns the value at one ``clk_core``
  edge between the first sample of its ``cfg_req`` and its ``cfg_ack``.
- ``DONE_COUNT`` counts each taken beat with ``out_last`` high, and
  ``FAIL_COUNT`` each such beat with ``out_parity_ok`` low.
- ``DROP_COUNT`` counts once for each of these: a first beat with an invalid
  code, a partial codeword aborted by a first beat, and a run of beats outside
  a codeword. A codeword with an invalid code counts once, also when a first
  beat ends it early. A first beat with an invalid code that aborts a
  codeword with a valid code counts twice.
- Writing 1 to a bit of ``SEQ_GAP`` or ``SEQ_REPEAT`` clears it, and writing 0
  leaves it.
- ``OFFSET`` takes effect in the engines from an unspecified layer on, so a
  verifier changes it only while no codeword is in flight. ``EARLY_STOP`` is
  sampled at each decision, like the limit, and reaches every engine within
  40 cycles of its landing.


Engine ports
------------

Every engine port is registered on both sides of the boundary, in the engine
and in the top. All of them run on ``clk_core``, except the scan ports in
``shift``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low and synchronous, driven from registers in the top
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs, stitched after placement and unread in the RTL
   * - ``scan_out``
     - out
     - 4
     - chain outputs, 0 in the RTL
   * - ``ld_credit``
     - out
     - 1
     - pulse, the engine can take one beat ``LD_RTT`` cycles later
   * - ``ld_valid``
     - in
     - 1
     - load beat, only in the sixth cycle after a credit (``LD_RTT`` = 6)
   * - ``ld_first``
     - in
     - 1
     - the beat carries column 0 and starts a codeword
   * - ``ld_code``
     - in
     - 4
     - the codeword's code number, read with ``ld_first``
   * - ``ld_data``
     - in
     - 405
     - LLRs of one block column, lane k at [5k+4:5k]
   * - ``st_free``
     - out
     - 1
     - pulse, a slot has been drained and is free
   * - ``st_done``
     - out
     - 1
     - pulse, a codeword has finished decoding
   * - ``st_done_slot``
     - out
     - 1
     - its slot, valid with ``st_done``
   * - ``st_done_parity``
     - out
     - 1
     - its ``parity_ok``, valid with ``st_done``
   * - ``st_done_iters``
     - out
     - 4
     - its iteration count, valid with ``st_done``
   * - ``ctl_iter_limit``
     - in
     - 4
     - live iteration limit, sampled at each decision
   * - ``ctl_offset``
     - in
     - 3
     - offset subtracted from the minimum magnitudes
   * - ``ctl_early_stop``
     - in
     - 1
     - 1 allows a stop before the limit, sampled at each decision
   * - ``ctl_grant``
     - in
     - 1
     - pulse, drain slot ``ctl_grant_slot``
   * - ``ctl_grant_slot``
     - in
     - 1
     - the slot to drain, valid with ``ctl_grant``
   * - ``ctl_drain_credit``
     - in
     - 1
     - pulse, one more drain beat may be sent
   * - ``dr_valid``
     - out
     - 1
     - the drain outputs hold a beat
   * - ``dr_first``
     - out
     - 1
     - beat of information column 0
   * - ``dr_last``
     - out
     - 1
     - beat of information column Kb - 1
   * - ``dr_data``
     - out
     - 81
     - hard decisions in natural order, 0 at and above Z

Load
~~~~

- ``ld_valid`` may be high in cycle c + 6 only if ``ld_credit`` was high in
  cycle c, both at the engine's port. One credit allows one beat.
- A credit that is not answered in exactly that cycle is lost.
- ``ld_credit`` is raised only for a posterior write cycle that no write-back
  will use, and only while a slot that is empty or loading lacks beats that
  are neither received nor already credited.
- Every codeword reaches the engine whole, 24 beats in column order, the
  first with ``ld_first`` and ``ld_code``. After reset both slots are free.
- When ingress aborts a codeword that is already being sent, the top sends
  pad beats on the engine's remaining credits for it. The engine decodes the
  padded codeword like any other, and the top drains it in its user's turn
  and discards it instead of delivering it.
- The engine decodes its codewords in load order.

Drain
~~~~~

- ``ctl_grant`` names a slot whose codeword has finished and not been drained.
  The engine then sends its information columns 0 to Kb - 1 in order on
  ``dr_``, with ``dr_first`` on the first and ``dr_last`` on the last beat.
- The engine counts ``ctl_drain_credit`` pulses, up to 31, and every drain beat
  spends one. At any cycle the beats sent so far never exceed the credits
  received in earlier cycles.
- The top gives an engine at most as many drain credits as beats remain of the
  codeword it has granted, so the count is 0 when the drain ends.
- Once its last column has been read the slot is free again, and
  ``st_free`` pulses once. Whether ``st_free`` comes before or after the
  ``dr_last`` beat at the port is free.
- ``st_done`` pulses once for every finished codeword, with its slot, parity
  and iteration count. ``st_free`` does not pulse for the slots that a reset
  frees.

Engine reset
~~~~~~~~~~~~

While ``rst_n`` is low the engine discards everything. It leaves reset with
both slots free and its credit count, scoreboard and rotations cleared, and
it reports nothing about a codeword from before the reset.

The top's pipeline to ``rst_n``, the engine's own reset and the boundary
registers together take fewer cycles than the core logic's reset, so that no
report from before the reset reaches the top after its own logic runs again.


Resets
------

Each reset pin is asynchronous and active low, and is taken through a
two-flop synchronizer in its own domain for assertion and release alike. The
edges below are rising edges of the domain's own clock.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - At the ports of the domain
   * - E1
     - first edge at which the synchronizer samples the pin low (because the
       pin is asynchronous, this can be the first or the second edge after it
       falls). A transfer at E1 completes.
   * - E2
     - the synchronized reset is asserted after this edge. A transfer at E2
       completes.
   * - E3
     - a transfer at E3 still completes. After E3 the handshake outputs are
       low (``llr_ready`` and ``out_valid`` for the core, ``cfg_ack`` for the
       register port).
   * - E4
     - the logic behind the ports is reset at this edge and at every edge
       before F.
   * - R1, R2
     - first and second edges at which the synchronizer samples the pin high.
       The synchronized reset is released after R2.
   * - F
     - the first edge at which the logic behind the ports runs again, the
       17th edge after R2 for the core and the 5th edge after R2 for the
       register port.

A transfer at E1, E2 or E3 belongs to the data that the reset discards. No
transfer completes from the edge after E3 until the logic runs again. A legal
reset pulse is low across at least two rising edges of its clock, so the core
logic is held in reset for at least 17 cycles and the register-port logic for
at least 5, whatever the pulse. In ``test_mode`` the synchronizers are
bypassed, the pin drives the synchronous reset without delay, and this timing
does not apply.

Core reset alone
~~~~~~~~~~~~~~~~

- Ingress. ``llr_ready`` is low after E3 and stays low until F. In the RTL it
  is high again after F, so the first beat can be taken at F + 1, which is
  about the 19th edge after ``rst_core_n`` rises. Beats taken at E1 to E3 are
  discarded. After F, beats are dropped until the next beat with
  ``llr_first`` high, which is taken as a new codeword.
- Egress. ``out_valid`` is low after E3. A beat taken at E1 to E3 reaches the
  MAC, but the codeword it belongs to never completes, so the receiver
  discards a codeword whose ``out_last`` has not come when a beat with
  ``out_first`` arrives. After F the egress starts with a beat that has
  ``out_first`` high.
- Every codeword in flight is discarded, and the release tracker, the tags,
  the previous sequence numbers, the flags and the counters are cleared.
- The deadline strobe is ignored from E4 until F.
- Register port. ``CTRL`` and ``ITER`` keep their values and are served as
  usual. The register port learns of the core's reset through a two-flop
  synchronizer on ``clk_cfg``. An access to a core register whose ``cfg_req``
  is first sampled high from the fourth ``clk_cfg`` edge after the core's E3
  up to the core's F completes at once (Register port), with ``cfg_rdata`` =
  0 and ``cfg_error`` = 1. One first sampled high at the fourth ``clk_cfg``
  edge after the core's F or later is served as usual, and between the core's
  F and that edge either outcome may occur.
- Engines. ``rst_n`` falls for every engine. After the reset the ``clk_cfg``
  side sends the complete configuration once more, and dispatch waits for it
  to arrive.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``cfg_ack`` is low after E3 of ``clk_cfg`` until the port serves an access
  again. An access in progress is abandoned on both sides and must be
  repeated.
- The registers return to their reset values, and the core receives them as a
  new configuration after F. Their landing leaves the live limit, as a
  landing after a write does.
- A request that is high at E3 belongs to an abandoned handshake. The port
  ignores it until it has sampled ``cfg_req`` low at a later edge. A low
  ``cfg_req`` at E3 or at any later edge, during the reset or after it, arms
  the port, and a request raised after that is served from F on.
- Ingress, egress, the strobe and the engines go on. The flags and counters
  of the core keep their values.

Both resets together behave as each alone. The configuration that the core
receives after both have ended is the reset values.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a write of 1 clears a flag of ``SEQ_GAP`` or ``SEQ_REPEAT`` in the core
       cycle in which ingress sets it
     - the flag stays set
   * - a read of a counter in the core cycle in which it counts
     - either the old or the new value is returned
   * - a write to ``CTRL`` or ``ITER`` while the core is in reset
     - completes at once without error, and the value lands with the
       configuration sent when the core leaves reset
   * - a write to ``CTRL`` or ``ITER`` while a configuration is being sent
     - completes at once, and the core receives the written value with the
       next transfer
   * - an access to a core register in flight when the core reset asserts
     - ``cfg_ack`` rises exactly once, with either the normal result or
       ``cfg_error`` = 1, and a clearing write may or may not have been
       applied
   * - an access to a core register in flight when the register-port reset
       asserts
     - abandoned, and a clearing write may or may not have been applied in the
       core
   * - ``cfg_req`` high at E3 of a register-port reset and held high through
       it
     - ignored until sampled low
   * - ``cfg_req`` low at an edge during a register-port reset and high when
       it ends
     - served from F on
   * - a register-port reset that asserts after F of a core reset, before the
       configuration sent after that reset has landed
     - the limit becomes the kept ``ITER_MAX`` or the reset one, either may
       occur, and the reset values land after the port's F
   * - ``dl_strobe`` high in two consecutive cycles, or held for n cycles
     - 1.3: one step, so the limit is lowered once. 1.2: the limit is lowered
       two or n times, never below ``ITER_MIN``
   * - a step at the edge that takes a PPDU-start first beat, or at the next
       edge
     - the limit is ``ITER_MAX`` and the step is lost
   * - ``dl_strobe`` held high across the edge that takes a PPDU-start first
       beat
     - 1.3: the strobe is not counted again while held. If it rose at the
       beat's edge or earlier, or at the next edge, the limit is ``ITER_MAX``.
       If it rose two edges after the beat or later, ``ITER_MAX`` is lowered
       once. 1.2: every edge from the second after the beat lowers the limit
   * - ``dl_strobe`` high when a core reset ends, held from before F
     - 1.3: a rising edge at F, whose step the configuration landing after
       the reset replaces by ``ITER_MAX``. The strobe is not counted again
       while held. 1.2: every edge from F is a step, and after the landing
       the limit falls from ``ITER_MAX`` towards ``ITER_MIN`` while the strobe
       is held
   * - ``dl_strobe`` held high while a configuration lands
     - 1.3: the strobe is not counted again while held. The landing after a
       core reset sets ``ITER_MAX``, and a landing after a write leaves the
       limit, with the new ``ITER_MIN`` and ``ITER_STEP`` used from the next
       rising edge. 1.2: every edge after the landing lowers the limit with
       the landed values
   * - a step at the edge that takes a first beat with an invalid code and
       ``llr_ppdu_start``
     - the codeword leaves the limit alone, the step is applied, and the
       codeword is dropped
   * - a first beat in the middle of a codeword
     - the partial codeword is counted once, its engine receives pads for its
       remaining beats, and it is drained in its user's turn and discarded
   * - an ingress beat at E1 to E3 of a core reset
     - taken and discarded
   * - an egress beat at E1 to E3 of a core reset
     - delivered, and its codeword stays incomplete and uncounted
   * - ``llr_valid`` with ``llr_first`` in the first cycle in which
       ``llr_ready`` is high after a core reset
     - taken as the first beat of a new codeword
   * - load credits from several engines in one cycle
     - only the engine being loaded can be answered, the other credits lapse,
       and at most one engine sees ``ld_valid`` in a cycle
   * - ``ctl_grant`` while ``rst_n`` is low, or at the edge that resets the
       engine
     - ignored, and the engine leaves reset with both slots free
   * - ``ctl_grant`` for a slot that is not finished, already drained, or
       while the engine is draining
     - ignored
   * - a drain credit in the cycle in which a credit is spent
     - the count is unchanged
   * - ``st_done`` of one slot and ``st_free`` of the other in one cycle
     - both are reported
   * - finished codewords of several users waiting for release
     - the order between users is free, round robin in the RTL
   * - a later codeword of a user finishes before an earlier one
     - it waits in its engine until the earlier one has left
   * - a limit change between an iteration's reads and its decision
     - the decision uses the limit at the iteration's last read
   * - both resets at once
     - each acts as alone, and the core receives the reset values
