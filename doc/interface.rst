hde interface
=============

hde is seen from outside as five interfaces: a lookup request port and its response port, a split command port with its acknowledge, an AXI4 write manager that drains the change log to DRAM, and an APB port on its own clock for configuration and status. Everything except the APB port is synchronous to ``clk_core``. This document gives what a testbench can observe at these ports. Timing, the directory format, the split rules and the register map are defined in the hde specification and are referred to by section.

Ports
-----

Outputs are driven from registers. Each output takes its reset value at the edge given under Resets below. A data output marked "held" has no reset value and is valid only with its valid signal.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
     - Reset value
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 1.25 ns
     -
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low
     -
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk_core``
     -
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low
     -
   * - ``req_valid``
     - 1
     - in
     - ``clk_core``
     - a lookup request is offered
     -
   * - ``req_ready``
     - 1
     - out
     - ``clk_core``
     - a request is taken at this edge if offered
     - 0
   * - ``req_key``
     - 256
     - in
     - ``clk_core``
     - key to hash
     -
   * - ``req_opcode``
     - 3
     - in
     - ``clk_core``
     - returned with the response, every code is a lookup
     -
   * - ``req_tag``
     - 16
     - in
     - ``clk_core``
     - returned with the response
     -
   * - ``rsp_valid``
     - 1
     - out
     - ``clk_core``
     - a response is offered
     - 0
   * - ``rsp_ready``
     - 1
     - in
     - ``clk_core``
     - the response is taken at this edge if offered
     -
   * - ``rsp_tag``, ``rsp_opcode``
     - 16, 3
     - out
     - ``clk_core``
     - the request's tag and opcode
     - held
   * - ``rsp_status``
     - 2
     - out
     - ``clk_core``
     - 0 no error, 1 corrected, 2 uncorrectable
     - held
   * - ``rsp_ptr``
     - 23
     - out
     - ``clk_core``
     - bucket pointer of the entry
     - held
   * - ``rsp_depth``
     - 5
     - out
     - ``clk_core``
     - local depth of the entry
     - held
   * - ``rsp_hash``
     - 64
     - out
     - ``clk_core``
     - the key's 64-bit hash
     - held
   * - ``split_valid``
     - 1
     - in
     - ``clk_core``
     - a split command is offered
     -
   * - ``split_ready``
     - 1
     - out
     - ``clk_core``
     - a command is taken at this edge if offered
     - 0
   * - ``split_prefix``
     - 12
     - in
     - ``clk_core``
     - prefix ``p``, low ``d`` bits used
     -
   * - ``split_depth``
     - 5
     - in
     - ``clk_core``
     - local depth ``d`` of the bucket to split
     -
   * - ``split_new_ptr``
     - 23
     - in
     - ``clk_core``
     - pointer of the new bucket
     -
   * - ``split_ack_valid``
     - 1
     - out
     - ``clk_core``
     - the acknowledge is offered
     - 0
   * - ``split_ack_ready``
     - 1
     - in
     - ``clk_core``
     - the acknowledge is taken at this edge if offered
     -
   * - ``split_ack_status``
     - 2
     - out
     - ``clk_core``
     - done, stale, full or uncorrectable
     - held
   * - ``axi_awvalid``
     - 1
     - out
     - ``clk_core``
     - write address valid
     - 0
   * - ``axi_awready``
     - 1
     - in
     - ``clk_core``
     - write address ready
     -
   * - ``axi_awaddr``
     - 40
     - out
     - ``clk_core``
     - burst start address, 16-byte aligned
     - held
   * - ``axi_awlen``
     - 8
     - out
     - ``clk_core``
     - beats minus one, 0 to 3
     - held
   * - ``axi_awcache``, ``axi_awprot``
     - 4, 3
     - out
     - ``clk_core``
     - from ``AXI_ATTR`` when the burst was issued
     - held
   * - ``axi_wvalid``
     - 1
     - out
     - ``clk_core``
     - write data valid
     - 0
   * - ``axi_wready``
     - 1
     - in
     - ``clk_core``
     - write data ready
     -
   * - ``axi_wdata``
     - 128
     - out
     - ``clk_core``
     - one log record per beat
     - held
   * - ``axi_wlast``
     - 1
     - out
     - ``clk_core``
     - last beat of the burst
     - held
   * - ``axi_bvalid``
     - 1
     - in
     - ``clk_core``
     - write response valid
     -
   * - ``axi_bready``
     - 1
     - out
     - ``clk_core``
     - high whenever the core is out of reset
     - 0
   * - ``axi_bresp``
     - 2
     - in
     - ``clk_core``
     - write response
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``pclk``
     - APB control
     -
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - byte address, bits 1:0 ignored
     -
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - write data
     -
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - read data
     - held
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - the access completes
     - 0
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - error, valid with ``apb_pready``
     - held
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - static
     - scan shift enable, reset pins in place of the synchronized resets
     -
   * - ``scan_in``
     - 16
     - in
     - ``pclk`` in shift
     - scan chain inputs
     -
   * - ``scan_out``
     - 16
     - out
     - ``pclk`` in shift
     - scan chain outputs, 0 until the chains are stitched
     - 0

``scan_en`` and ``test_mode`` must be low in functional simulation.

Lookups
-------

Every port pair is a valid and ready handshake, and a transfer happens at a rising edge at which both are high. The block keeps each of its valid outputs high, with the payload stable, until the transfer, and its ready outputs do not depend on the valid inputs of the same cycle. The testbench holds an offered request or command stable until it transfers. ``req_ready`` follows the rules of the specification's Pipeline and E3 slot sections: it is low in reset, until initialization has finished, in a reserved cycle and when no response credit is free.

A lookup that is neither stalled nor diverted transfers its response 7 cycles after its acceptance if ``rsp_ready`` is high, and a lookup that is not diverted takes at most 8 cycles while ``rsp_ready`` stays high. A diverted lookup responds after its window has closed and its reissue has been granted, so its latency has no fixed bound. Responses leave in acceptance order except for lookups that were diverted, and the testbench must match a replayed lookup's response by tag (and by key where two outstanding requests share a tag).

``rsp_status`` is 0 when the word read had no error, 1 when a single error in a data, check or parity bit was corrected, and 2 when the word was uncorrectable, in which case ``rsp_ptr`` and ``rsp_depth`` are the selected half as read. The directory word and the correction rules are given in the specification's Directory section. The expected pointer, depth and hash of every lookup can be computed with ``model/hde_model.py``.

Split command and acknowledge
-----------------------------

A command is taken when ``split_valid`` and ``split_ready`` are high at one edge. Exactly one acknowledge follows each command, and ``split_ready`` stays low until that acknowledge has transferred. ``split_ack_status`` uses the codes of the specification's Acknowledge section. The new directory contents and the log records of a done command are given in the specification's Split and Log sections and are computed by the reference model.

A command with ``d`` above ``G``, with ``d`` equal to 12, or whose entry ``p`` has another local depth, is acknowledged without any directory write or record. A command that finds an uncorrectable word in its check read or in a doubling read is acknowledged with the uncorrectable status, leaves ``G`` unchanged and writes no record. The word address of that read is recorded in ``ECC_ERROR`` with source 1 if the register was clear.

AXI4 write manager
------------------

Every burst is INCR with 16-byte beats and full strobes, and carries one record per beat in sequence order at the address given in the specification's Drain section. Burst lengths follow the four limits stated there, so a burst never crosses the end of the ring or a 4 KB boundary. The manager keeps ``axi_awvalid`` and ``axi_wvalid`` with their payload stable until they transfer, and has at most four bursts without a response. Responses are taken in order with ``axi_bready`` high, and the testbench may return them at any time after the last beat of their burst.

Registers
---------

The register map, with offsets, reset values and fields, is the table in the specification's Registers section. An access completes with ``apb_pready`` after the crossing's round trip, with four wait states while both clocks run at their rated periods and neither reset is asserted. An access refused during a core reset completes with one wait state, as the specification's Clocks and resets section states. The side effects of an access are these.

.. list-table::
   :header-rows: 1

   * - Register
     - Write
     - Read
   * - ``CTRL``
     - start is taken only while the core is neither initialized nor initializing; restart is taken only while the drain is stopped; enable takes effect for the next burst
     - start and restart read 0
   * - ``INIT_DEPTH``
     - values 13 to 15 are stored as 12
     - stored value
   * - ``RING_SIZE``
     - values below 2 are stored as 2 and above 20 as 20
     - stored value
   * - ``RING_CONSUMED``
     - frees ring room from the next burst decision on
     - stored value
   * - ``ECC_COUNT``
     - any write clears both counters
     - no effect
   * - ``ECC_ERROR``
     - any write clears index, source and valid
     - no effect
   * - ``INJECT_CTRL``
     - 1 arms, 0 disarms
     - 1 while armed
   * - read-only registers
     - ignored, no error
     -
   * - any unmapped offset
     - no effect, ``apb_pslverr`` high
     - 0, ``apb_pslverr`` high

The core end of the crossing performs each access at one ``clk_core`` edge, its sample edge. A write takes effect at that edge. A read returns the values that the registers hold in the cycle that ends at the sample edge, so a bit that changes at the sample edge is read with its old value.

``INIT_DEPTH`` and ``INIT_BASE`` must not be written while the initialization runs, and ``RING_BASE_LO``, ``RING_BASE_HI`` and ``RING_SIZE`` must not be written while the drain is enabled or has bursts in flight. The specification does not define the outcome in these cases. With ECO 2, ``STATUS[5]`` reads 1 once the drain has no burst in flight, and the specification's Drain section gives the sequence that moves the ring.

Resets
------

The lengths and effects of both resets, and the APB behaviour around them, are given in the specification's Clocks and resets section. Each output takes its reset value at the edge given there, so a transfer can still take place at the first three edges of its clock after its reset pin falls. A request, command or access taken at those edges is dropped with the reset, and lookups, the split and AXI bursts in flight are dropped without a response. The NoC must be reset with ``rst_core_n``, so that no AXI response for a dropped burst arrives afterwards. ``presetn`` alone leaves every ``clk_core`` port and every register of the map untouched, ``ECC_ERROR`` included.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup of an entry affected by a split, passing E3 before the first window opens
     - pre-split entry; the lookup is marked if still in flight when the window opens, so its response transfers before ``split_ack_valid`` rises
   * - Lookup of an entry in the open window
     - diverted, reissued after the window closes and answered with the post-split entry; its order against the acknowledge and against younger lookups is free
   * - Lookup of an entry whose window has closed, before the last window closes
     - post-split entry, marked, response before ``split_ack_valid`` rises
   * - Lookup of an entry in a later window
     - pre-split entry, marked, response before ``split_ack_valid`` rises
   * - Lookup passing E3 after the last window has closed, or accepted after the acknowledge
     - post-split entry
   * - Any lookup whose response transfers at or after the edge at which ``split_ack_valid`` rises
     - post-split entry, pointer and depth ``d + 1``
   * - Lookups during a doubling
     - unchanged pointer and depth; the doubling changes no lookup result
   * - Two outstanding lookups with one tag
     - both are answered; acceptance order unless one was replayed, then the order is free
   * - Reissue against a new request
     - the reissue takes a reserved E3 slot, ``req_ready`` is low in that cycle and the request waits; new requests keep at least three cycles in four
   * - Split command against the end of initialization
     - ``split_ready`` rises one edge before ``req_ready``, at the edges given in the specification's Initialization section; a command offered earlier waits
   * - Split command against its predecessor's acknowledge
     - taken no earlier than the edge after the acknowledge transfer
   * - Log with room for fewer than two records
     - ``split_ready`` low until OKAY responses free space; lookups continue
   * - Error response while bursts are in flight
     - no new burst; the remaining beats and responses of issued bursts complete and free nothing; ``DRAIN_ERROR_SEQ`` holds the first record of the failed burst; the restart bit resumes from it once the drain is stopped
   * - ``INJECT_CTRL`` written at the edge at which a directory write consumes the arm
     - the APB write wins and the arm stays as written; the consumed write is injected only if the arm was set before that edge
   * - ``ECC_COUNT`` written at the edge of a counted event
     - the clear wins and the event is not counted
   * - ``ECC_ERROR`` written at the edge at which it would capture an uncorrectable read
     - the clear wins and that read is not recorded; the next uncorrectable read is recorded
   * - Two uncorrectable reads in consecutive cycles
     - the earlier one is recorded and the later one leaves ``ECC_ERROR`` unchanged; ``ECC_COUNT`` counts both if they are lookups
   * - Uncorrectable lookup followed by clean lookups at one a cycle
     - ``ECC_ERROR`` holds the index of the failing lookup, not that of the lookup behind it
   * - Doubling that raises ``G`` between the E3 of an uncorrectable lookup and its capture
     - the index is the hash masked by the ``G`` in effect at E3, not by the raised ``G``
   * - Uncorrectable engine read and uncorrectable lookup in neighbouring cycles
     - the one that passed E3 first is recorded with its source; they share the E3 slot, so they never fail at the same edge
   * - ``rst_core_n`` alone
     - ``ECC_ERROR`` is cleared; the first access that completes without ``apb_pslverr`` after the reset reads 0
   * - ``presetn`` alone
     - ``ECC_ERROR`` keeps its value, and the first access after the reset reads it
   * - APB access to ``ECC_ERROR`` while ``rst_core_n`` is asserted
     - refused with ``apb_pslverr`` and read data 0 as for every register (one wait state once the reset has lasted two ``pclk`` cycles); the reset holds the register at 0
   * - Access to 0x44 on release 1.1
     - unmapped, completes with ``apb_pslverr``; ``ECC_ERROR`` exists from ECO 1 on
   * - ``STATUS`` read sampled at the edge at which a burst is issued (``axi_awvalid`` rises), with no other burst outstanding
     - bit 5 reads 1, the value before that edge; a read sampled at any later edge reads 0 until the burst's response has been taken
   * - ``STATUS`` read sampled at the edge at which the drain takes the last outstanding response, one edge after its B handshake
     - bit 5 reads 0, as it does for a read sampled at the handshake edge; a read sampled at a later edge reads 1 unless a burst was issued at the taking edge or at a later edge before the sample edge
   * - Last outstanding response taken at the edge at which another burst is issued
     - bit 5 stays 0, and no read returns 1 between the two bursts
   * - Drain enable cleared by a ``CTRL`` write sampled at the edge at which a burst is issued
     - the burst is issued and counted, and no burst follows; every later access is sampled at a later edge, so ``STATUS[5]`` reads 0 until the burst's response has been taken
   * - Error response, then the last outstanding response taken
     - bit 5 rises at the edge at which the last response is taken and drain stopped one edge later, so a read sampled at the next edge returns drain error 1, drain stopped 0 and drain idle 1; in the 937.5 MHz speed grade a burst issued at the edge of the error handshake keeps bit 5 at 0 until its own response has been taken
   * - Stopped state
     - bit 5 reads 1, because no burst is outstanding and none is issued until a restart
   * - Restart, a ``CTRL`` write with the restart bit sampled at edge ``W``
     - taken if drain stopped is set at edge ``W`` or earlier, and then drain error and drain stopped clear at edge ``W + 1`` while bit 5 stays 1; bit 5 falls at the issue edge of the first burst after the restart, at edge ``W + 3`` or later, and only if the enable is set, a record is waiting and the ring has room
   * - ``rst_core_n`` alone while bursts are in flight
     - the bursts are dropped and the drain's count of outstanding bursts is cleared, and no response for them may arrive, since the NoC is reset with the core; an access during the reset is refused with ``apb_pslverr`` and read data 0, bit 5 included; a ``STATUS`` read as the first access that completes without ``apb_pslverr`` returns 0x20, and bit 5 stays 1 until the drain is enabled and issues a burst
   * - ``presetn`` alone while bursts are in flight
     - the bursts, their responses and bit 5 go on as without the reset; an access that starts during the reset waits and then returns bit 5 as it is at its sample edge, 0 while a burst is outstanding and 1 once the last response has been taken
   * - ``STATUS[5]`` without ECO 2
     - reads 0 in every configuration
   * - Start bit while initialization runs or after it
     - ignored
   * - Restart bit while the drain is not stopped
     - ignored
   * - APB access against ``rst_core_n``
     - completes normally if it has passed its ``clk_core`` sample edge when the core enters reset, and the reset clears what it wrote; completes with ``apb_pslverr`` and no effect if it is in progress without having reached that edge or starts during the reset, and either in this way or normally if it starts within four ``pclk`` cycles after ``rst_core_n`` rises; software repeats an access that completes with ``apb_pslverr``
   * - APB access against ``presetn``
     - an access that starts during ``presetn`` or within two ``pclk`` cycles after it rises waits with ``apb_pready`` low and then completes normally; an access in progress when ``presetn`` falls may take effect, and if the master holds it in its access phase through the reset, it is performed after the reset, a second time if it had already taken effect, and completes normally
