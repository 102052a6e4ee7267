hde specification
=================

hde is one extendible-hash directory engine of the key-value SSD controller. It hashes each 256-bit host key to 64 bits, reads the bucket pointer for the hash from a directory of 4,096 entries held in eight SRAM banks, and returns it. A split engine rewrites the directory on command from the bucket manager, doubles it when a bucket at full depth splits, and logs every change to a ring in DRAM through an AXI4 write manager. Configuration and status sit behind an APB port on its own clock. The controller has two engines, one for each namespace group, and this block is one of them.

The block is implemented flat as the level ``hde`` on ASAP7 with the metal stack cut to M1 through M7. Its main clock ``clk_core`` runs at 800 MHz (1.25 ns), which is the LPDDR5-6400 controller clock divided by four.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk_core``
     - 800 MHz (1.25 ns). Clocks every register except the APB port side of the crossing.
   * - ``pclk``
     - 100 MHz (10 ns), asynchronous to ``clk_core``. Clocks the APB port side of the crossing.
   * - ``rst_core_n``
     - Core reset, active low, asynchronous at the pin.
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin.

Each reset pin is synchronized by two flip-flops into each clock domain, and the synchronized reset is applied synchronously, so every register is a plain D flip-flop that can be scanned. Both clocks must run while either reset is asserted. Either clock may be stopped while neither reset is asserted, and an APB access then completes once both clocks run.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 50 ns (40 ``clk_core`` and 5 ``pclk`` cycles)
     - Clears all ``clk_core`` state and both ends of the APB crossing. The directory contents are kept but are not used until the next initialization. The log is emptied and the sequence number restarts at 0. Lookups, the split in progress and AXI bursts in flight are abandoned without a response. The NoC port must be reset together with ``rst_core_n``.
   * - ``presetn``
     - 50 ns (5 ``pclk`` and 40 ``clk_core`` cycles)
     - Clears the APB port and both ends of the APB crossing. Configuration registers, the directory, lookups, splits and the drain are not affected.

The minimum length covers the two synchronizer stages in the slower domain, one cycle of capture uncertainty and one cycle in which the synchronized reset acts, with a margin of one ``pclk`` cycle.

Each output takes its reset value at the third rising edge of its clock after its reset pin falls (two synchronizer stages, then the synchronous reset), so a transfer can still take place at the first three edges, and a request, command or access taken there is dropped with the reset. From that edge ``req_ready`` and ``split_ready`` stay low until the directory has been initialized again (see Initialization). ``rsp_valid``, ``split_ack_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` stay low while the synchronized core reset is asserted, and ``apb_pready`` while the synchronized APB reset is asserted.

An APB access that has passed its ``clk_core`` sample edge when the core end of the crossing enters reset completes normally, and the reset then clears what it wrote. One that is in progress without having reached that edge, or that starts while the core is in reset, completes with ``apb_pslverr`` high and has no effect. The ``pclk`` side sees the end of the core reset up to four ``pclk`` cycles after ``rst_core_n`` rises, so an access that starts in that time completes either with ``apb_pslverr`` and no effect, or normally. Software must repeat an access that completes with ``apb_pslverr``. An access whose setup phase begins while ``rst_core_n`` is low, at least two ``pclk`` cycles after it fell, is refused on the ``pclk`` side without a round trip through the crossing and completes with one wait state, unless ``presetn`` holds it as described next. An access that starts during ``presetn`` or within two ``pclk`` cycles after it rises waits with ``apb_pready`` low and then completes normally. An access that is in progress when ``presetn`` falls may take effect. If the master holds it in its access phase through the reset, it is performed after the reset, a second time if it had already taken effect, and completes normally.

In test mode (``test_mode`` high) the synchronizers are bypassed and each reset comes from its pin, so scan patterns control it directly.

Directory
---------

Hash
~~~~

The hash is a linear (H3) hash over GF(2). Column ``j`` of the matrix (``j`` from 0 to 255) is the 64-bit value obtained by applying the xorshift64 step ``j+1`` times to the seed ``0x9E3779B97F4A7C15``. One xorshift64 step on ``x`` is, in order, ``x ^= x << 13``, ``x ^= x >> 7`` and ``x ^= x << 17``, with shifts within 64 bits. The hash of a key is the XOR of the columns of all key bits that are 1. Column 0 is ``0xDC1B77AE0BF34DAD``. The matrix is defined once, by the function ``h3_rows`` in the package, and the reference model computes it the same way.

Entries and words
~~~~~~~~~~~~~~~~~

The global depth ``G`` runs from 0 to 12. A lookup's index is the low ``G`` bits of its hash, zero-extended to 12 bits. Entry ``i`` holds a 23-bit bucket pointer and a 5-bit local depth.

Word address ``w`` (11 bits) holds entry ``w`` in its low half and entry ``w + 2048`` in its high half. The bank is ``w[2:0]`` and the row in the bank is ``w[10:3]``. Below global depth 12 the high half of every word is written equal to the low half.

.. list-table:: Directory word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - local depth of entry ``w``
   * - 27:5
     - bucket pointer of entry ``w``
   * - 32:28
     - local depth of entry ``w + 2048``
   * - 55:33
     - bucket pointer of entry ``w + 2048``
   * - 61:56
     - Hamming check bits ``c[5:0]``
   * - 62
     - overall parity
   * - 63
     - spare, written 0 and ignored on read

SEC-DED code
~~~~~~~~~~~~

The 56 data bits are placed at the Hamming positions 1 to 62 that are not powers of two, in order, so data bit 0 is at position 3 and data bit 55 at position 62. Check bit ``c[j]`` is the XOR of the data bits whose position has bit ``j`` set. The overall parity bit makes the XOR of bits 62:0 zero.

On a read the syndrome ``s`` is the stored check bits XOR the recomputed ones, and ``p`` is the XOR of bits 62:0.

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``p``
     - Result
   * - 0
     - 0
     - no error
   * - any, not 63
     - 1
     - single error, corrected (a data bit when ``s`` is a data position, otherwise a check or parity bit)
   * - 63
     - 1
     - uncorrectable
   * - not 0
     - 0
     - uncorrectable (double error)

An uncorrectable word is returned as read, without correction.

Lookup
------

Pipeline
~~~~~~~~

A request is accepted at a rising edge of ``clk_core`` at which ``req_valid`` and ``req_ready`` are both high. That edge is E0, and the lookup moves one stage at each later edge unless the front is stalled.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before the edge
   * - E0
     - R0
     - key, tag and opcode captured
   * - E1
     - R1
     - four partial sums for each hash bit, one for each quarter of the key
   * - E2
     - R2
     - hash complete
   * - E3
     - R3
     - index from the hash and ``G``, hazard compare, bank arbitration, row address into the register beside each bank
   * - E4
     -
     - SRAM read
   * - E5
     - R5
     - 8:1 bank mux into the read register
   * - E6
     - response
     - SEC-DED correction and half select into the response register, or into the response queue behind it, ``rsp_valid`` high

A lookup without hazard and without a front stall therefore responds seven cycles after its acceptance: ``rsp_valid`` is high after E6, and the response transfers at E7 if ``rsp_ready`` is high. Latency is counted from the acceptance edge to the edge at which the response transfers.

R0 to R2 form the front, which can stall. R3 onward never stalls, so a read is always captured in the cycle after the SRAM access. The response register is the head of the response queue, and a corrected result goes straight into it when the queue is empty or its head is leaving. Responses leave in the order in which their reads pass E6, so lookups respond in acceptance order except those that were replayed, and the order between responses that share a tag is free when one of them was replayed.

.. list-table:: Response status
   :header-rows: 1

   * - ``rsp_status``
     - Meaning
   * - 0
     - the word had no error
   * - 1
     - a single-bit error was corrected
   * - 2
     - the word was uncorrectable, and ``rsp_ptr`` and ``rsp_depth`` are the selected half as read
   * - 3
     - not used

Each lookup holds a response credit from acceptance until its response transfers. There are 16 credits, the depth of the response queue including its head. ``req_ready`` is a register: it is high in a cycle only if the core is initialized, the front is not stalled in that cycle, and a credit is free even if the request offered in the previous cycle was accepted.

The E3 slot and front stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each cycle one operation uses the E3 slot: the lookup in R2, a reissue from the replay queue, or a split engine read. Besides, the engine can take the slot for a write that must not meet a lookup, as described under bank arbitration below. A reissue, an engine read or such a write reserves the slot one cycle ahead. In a reserved cycle the front holds R0 to R2, and ``req_ready`` is low because it was computed with the reservation.

A reservation is granted only if none was granted in the three cycles before, so the front stalls at most one cycle in any four. A lookup can therefore lose at most one cycle in R0 to R2, and its latency without hazard is at most 8 cycles. Among requests for the same cycle, an engine write has priority over an engine read, and an engine read over a reissue.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank does one access a cycle, a read or a write. The operation in the E3 slot has priority for its bank. The split engine writes a bank in any cycle in which the E3 operation does not need that bank, which includes cycles in which the lookup at E3 is diverted to the replay queue, cycles with no valid lookup, and reserved cycles. After three cycles in a row in which its write was refused, the engine requests a reservation, and keeps the request until it is granted. In the reserved cycle the front stalls and no lookup reads, so the write is made then.

Split
-----

Command and check
~~~~~~~~~~~~~~~~~

The split engine takes one split command at a time. A command names a prefix ``p``, a local depth ``d`` and a new bucket pointer. Only the low ``d`` bits of ``split_prefix`` are used. ``split_ready`` is high when the directory is initialized, no split is in progress or waiting for its acknowledge, and the log has room for at least two records.

The engine handles a command in this order:

1. If ``d`` is greater than ``G``, acknowledge with the stale status.
2. If ``d`` is 12, acknowledge with the full status.
3. Read entry ``p`` (word ``p``, low half) through the E3 slot. Counted from the edge at which the command is taken, the read requests its reservation at the next edge and passes E3 at the third edge, later only while the rule of one reservation in four cycles defers the reservation. An uncorrectable word ends the command with the uncorrectable status. A local depth other than ``d`` ends it with the stale status. Otherwise the entry's pointer is the old pointer.
4. If ``d`` equals ``G``, double the directory.
5. Write the affected words in windows.
6. Write the split record to the log.
7. Acknowledge with the done status once no marked lookup remains.

Commands that end with the stale, full or uncorrectable status change nothing and write no record.

Doubling
~~~~~~~~

For ``G`` from 0 to 10 the engine copies the words ``w`` below ``2^G`` in increasing order of ``w``. It reads each word through the E3 slot and writes its corrected contents, encoded again, to word ``w + 2^G``. The write goes through bank arbitration. For ``G`` equal to 11 no word is copied, because every high half already equals its low half. After the last copy has been granted to its bank, the engine writes the doubling record and raises ``G`` by one.

Lookups keep running with the old ``G`` during the copy. They read only words below ``2^G``, which the copy does not write, and a lookup that computes its index with the new ``G`` reads a word whose copy has already been written. An uncorrectable word on a doubling read ends the command with the uncorrectable status, before any write of the split, and leaves ``G`` unchanged. The copies already made lie above ``2^G`` and are not used.

Affected words and new values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``Gw`` be the smaller of ``G`` (after any doubling) and 11. The split changes every word ``w`` below ``2^Gw`` whose low ``d`` bits equal ``p``, which is ``2^(Gw-d)`` words. In each half with entry index ``i``, the new entry is the old pointer with local depth ``d+1`` if bit ``d`` of ``i`` is 0, and the new pointer with local depth ``d+1`` if it is 1. Both halves of an affected word are affected. For ``d`` below 11 both halves get the same value, and for ``d`` equal to 11 the low half keeps the old pointer and the high half gets the new one. Split writes are therefore whole-word writes that need no read.

Windows
~~~~~~~

The affected words are written in increasing index order, ``w = p + k * 2^d`` for ``k`` from 0, in windows of ``2^m`` words, where ``m`` is the smaller of ``Gw - d`` and ``WINDOW_LOG2``. ``WINDOW_LOG2`` is the base-2 logarithm of the largest power of two not above half of ``REPLAY_DEPTH`` (3 for the depth of 24). Window ``j`` holds the words whose bits ``Gw-1`` to ``d+m`` equal ``j``.

A window opens only when the replay queue is empty, which it is once its last entry has been granted a reissue slot. The window opens at the edge at which its first write is loaded into the engine's write register, so the lookup entering R3 at that edge has not been compared with it, and the first write can be granted in the first cycle of the window. The window stays open while its writes are made and closes at the edge at which its last write is granted to its bank. A lookup that reaches E3 while a window is open, and whose word address (index bits 10:0) matches the window in its low ``d`` bits and in bits ``Gw-1`` to ``d+m``, is diverted. Only lookups from the front and reissues are compared. Engine reads never are.

A diverted lookup does not read. It enters the replay queue with its tag, opcode and hash, and gives back its response credit. When its window has closed, the queue reissues its entries in order through reserved E3 slots. Each reissue takes a credit when it is granted its slot, and is granted only if a credit is free after any request accepted at the same edge. It is compared again, reads the directory and responds like any lookup. A reissue waits while no credit is free. While the queue holds entries and no window is open, ``req_ready`` keeps one credit back, so that new requests cannot take every freed credit and starve the reissues when responses are held back.

Because a window opens with an empty queue, and every cycle in which a lookup is diverted is a cycle in which a write of the window is granted, or is the one cycle before the first write, a window diverts at most ``2^m + 1`` lookups. That is at most half the queue plus one, so the queue never overflows and the front never stalls for replay space, even when the host repeats one key. A diversion into a full queue is an error that the RTL checks with an assertion.

Marks
~~~~~

A lookup matches the split if the low ``d`` bits of its hash equal ``p``. At the edge at which the first window opens, every matching lookup past E3 is marked, whether it waits for its SRAM read, in R5 or in the response queue, including the one that enters R3 at that edge. From then until the last window closes, every matching lookup that passes E3 without being diverted is marked too. This covers lookups in later windows, which read the old entry, and reissues, which do not. The acknowledge waits until no marked lookup remains in the pipeline or the response queue, so no lookup that completes after the acknowledge returns the pre-split pointer. A marked lookup responds normally.

Throughput during a split
~~~~~~~~~~~~~~~~~~~~~~~~~

Only reservations and a lack of credits take ``req_ready`` low once the directory is initialized. With responses always accepted, credits never run out, so the front accepts at least three lookups in four cycles during a split or a doubling, whatever the local depth and key mix. Without a split it accepts one lookup every cycle.

Acknowledge
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``split_ack_status``
     - Name
     - Meaning
   * - 0
     - done
     - the directory was split, and doubled first if ``d`` equalled ``G``
   * - 1
     - stale
     - ``d`` is greater than ``G``, or entry ``p`` does not have local depth ``d``
   * - 2
     - full
     - ``d`` is 12
   * - 3
     - uncorrectable
     - the read of entry ``p`` or a doubling read found an uncorrectable word

``split_ack_valid`` stays high until ``split_ack_ready`` is high. The next command is accepted only after the acknowledge has transferred.

Initialization
--------------

After ``rst_core_n`` the directory holds no valid data. Software writes the initial global depth ``G0`` and the pointer base, then sets the start bit. The engine writes words 0 to 2,047 in increasing order, one a cycle, so that entry ``i`` holds pointer ``base + (i mod 2^G0)`` (modulo ``2^23``) with local depth ``G0``. Counted from the sample edge of the start write, ``G`` takes ``G0`` at the 2,050th ``clk_core`` edge. At the 2,051st the log takes the initialization record, ``split_ready`` and ``STATUS[0]`` rise and ``STATUS[1]`` falls. ``req_ready`` rises one edge later. The sweep uses the depth and base held when the start bit was written. A start bit written while the sweep runs or after it is ignored.

Error injection
---------------

The error-injection mask is XORed into the next 64-bit word that the engine writes to the directory (initialization, doubling copy or split write), after encoding. The arm bit clears when that write is granted. Flipping one bit plants a correctable error, two bits an uncorrectable one, and bit 63 has no effect.

Log
---

Every change to the directory is logged as a 128-bit record before the split is acknowledged. Records are written in sequence order into the log SRAM, which holds 128 records of two 64-bit words (low half at row ``2n``, high half at ``2n+1`` for slot ``n``). The record with sequence number ``s`` lies in slot ``s mod 128``.

The log writes a record's low word at the edge at which it takes the record and its high word at the next edge. ``STATUS[23:16]`` counts the record at the first of these edges and ``LOG_SEQ`` at the second.

.. list-table:: Log record
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - sequence number
   * - 33:32
     - kind: 0 initialization, 1 doubling, 2 split
   * - 37:34
     - global depth after the change
   * - 49:38
     - prefix (split, the low ``d`` bits of ``split_prefix``), 0 otherwise
   * - 54:50
     - local depth before the change (split), ``G`` before the change (doubling), ``G0`` (initialization)
   * - 77:55
     - old pointer (split), 0 otherwise
   * - 100:78
     - new pointer (split), pointer base (initialization), 0 for doubling
   * - 127:101
     - 0

The sequence number starts at 0 after ``rst_core_n``, so the initialization record is record 0. A record's space in the log is freed only when the DRAM write that carries it has an OKAY response.

Drain
-----

When draining is enabled, the AXI4 write manager copies records from the log to a ring in DRAM. The ring starts at ``RING_BASE``, which is aligned to 4 KB, and holds ``2^RING_SIZE`` records of 16 bytes. The record with sequence number ``s`` goes to ``RING_BASE + 16 * (s mod 2^RING_SIZE)``. Software reads records from the ring and writes the sequence number of the next record that it will read to ``RING_CONSUMED``. The ring has room while the number of records issued but not consumed is below ``2^RING_SIZE``, with the difference taken modulo ``2^32``.

Each burst is INCR with 16-byte beats. Its length is the smallest of: 4 beats; the records written to the log and not yet issued; the room left in the ring; and the records up to the next multiple of ``min(2^RING_SIZE, 256)`` records, which is both the end of the ring and the next 4 KB boundary. A record is available from the edge at which ``LOG_SEQ`` counts it. ``axi_awvalid`` rises for a burst at the next edge, but no earlier than the third edge after the previous issue and no earlier than the edge after the previous address transferred. This applies while the drain is enabled and has no error, fewer than four bursts await their responses and the ring has room. A burst awaits its response until the edge after its B handshake. Each beat carries one record, with bits 127:0 on ``axi_wdata[127:0]``. The write strobes, size, burst type and ID are left off the port and take the AXI defaults (all bytes, the full bus width, INCR, ID 0). ``axi_awcache`` and ``axi_awprot`` come from the ``AXI_ATTR`` register. ``axi_bready`` is high whenever the core is out of reset.

Responses are taken in order. An OKAY response frees the burst's records. Any other response (EXOKAY, SLVERR or DECERR) is an error. For a B handshake at edge ``H``, an OKAY response advances ``DRAIN_SEQ`` at ``H + 1`` and lowers ``STATUS[23:16]`` at ``H + 2``, and the first error response sets the drain error bit and ``DRAIN_ERROR_SEQ`` at ``H + 1``. After an error, the drain stopped bit is set at ``H + 2``, where ``H`` is the handshake edge of the last outstanding response. These edges hold in every configuration. After the first error the manager issues no new burst, still sends every beat and takes every response of the bursts already issued, and then stops. In the 937.5 MHz speed grade one more burst can follow the error (see Speed grade 937.5 MHz). ``DRAIN_ERROR_SEQ`` holds the sequence number of the first record of the failed burst, and later responses free nothing. Writing the restart bit in the stopped state clears the error and resumes from that record. A restart in any other state is ignored. Clearing the enable stops new bursts, and the bursts already issued complete normally. The ring registers are read continuously, so software must change ``RING_BASE`` and ``RING_SIZE`` only while the drain is disabled and no burst awaits its response. With ECO 2 the drain idle bit (``STATUS[5]``) shows the second condition. To move the ring, software clears the enable, polls ``STATUS`` until bit 5 reads 1, writes the ring registers and sets the enable again. The bit can also read 1 between bursts while the drain is enabled, so it shows that the ring can be moved only once the enable has been cleared.

When the log is full, ``split_ready`` is low until responses free space. A full ring or a stopped drain therefore stops splits but not lookups.

Registers
---------

The registers are in the ``clk_core`` domain and are reached from the APB port through a request and acknowledge handshake. The ``pclk`` side holds the address, write data and direction, and toggles a request flag. The ``clk_core`` side synchronizes the flag with two flip-flops, performs the access on the held values, holds the read data and error flag, and toggles an acknowledge flag, which the ``pclk`` side synchronizes before it raises ``apb_pready`` for one cycle. Both ends are reset by either reset, each synchronized into its own clock, so a reset of one domain alone returns the crossing to idle. ``apb_paddr[1:0]`` are ignored. An access to an address not in the table completes with ``apb_pslverr`` high, reads 0 and has no effect. Writes to read-only registers are ignored without an error. All registers reset with ``rst_core_n`` only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x48444501
     - block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] start (write 1, reads 0); [1] drain enable; [2] drain restart (write 1, reads 0)
   * - 0x08
     - ``STATUS``
     - RO
     - 0, or 0x20 with ECO 2
     - [0] initialized; [1] initialization running; [2] split in progress, set at the edge at which a command is taken and cleared at the edge at which its acknowledge transfers; [3] drain error; [4] drain stopped; [5] drain idle (ECO 2, reads 0 without it); [11:8] ``G``; [23:16] records in the log
   * - 0x0C
     - ``INIT_DEPTH``
     - RW
     - 0
     - [3:0] ``G0``; values above 12 are stored as 12
   * - 0x10
     - ``INIT_BASE``
     - RW
     - 0
     - [22:0] pointer base
   * - 0x14
     - ``RING_BASE_LO``
     - RW
     - 0
     - [31:12] ring address bits 31:12
   * - 0x18
     - ``RING_BASE_HI``
     - RW
     - 0
     - [7:0] ring address bits 39:32
   * - 0x1C
     - ``RING_SIZE``
     - RW
     - 8
     - [4:0] base-2 logarithm of the ring's record count; values below 2 are stored as 2 and above 20 as 20
   * - 0x20
     - ``RING_CONSUMED``
     - RW
     - 0
     - [31:0] sequence number of the next record that software will read
   * - 0x24
     - ``DRAIN_SEQ``
     - RO
     - 0
     - [31:0] sequence number of the first record not yet freed
   * - 0x28
     - ``LOG_SEQ``
     - RO
     - 0
     - [31:0] sequence number of the next record to be written
   * - 0x2C
     - ``DRAIN_ERROR_SEQ``
     - RO
     - 0
     - [31:0] first record of the first failed burst, which a restart leaves unchanged until the next error response
   * - 0x30
     - ``AXI_ATTR``
     - RW
     - 0x03
     - [3:0] ``axi_awcache``; [6:4] ``axi_awprot``
   * - 0x34
     - ``INJECT_LO``
     - RW
     - 0
     - [31:0] error-injection mask bits 31:0
   * - 0x38
     - ``INJECT_HI``
     - RW
     - 0
     - [31:0] error-injection mask bits 63:32
   * - 0x3C
     - ``INJECT_CTRL``
     - RW
     - 0
     - [0] armed; write 1 to arm, 0 to disarm; cleared by the next directory write
   * - 0x40
     - ``ECC_COUNT``
     - RO, write clears
     - 0
     - [15:0] lookups with a corrected word; [31:16] lookups with an uncorrectable word; both saturate; any write clears both
   * - 0x44
     - ``ECC_ERROR``
     - RO, write clears
     - 0
     - [11:0] directory index of the first uncorrectable read since the last reset or clear; [30] source, 0 for a lookup and 1 for an engine read; [31] valid

Bits not named in the table read 0, and writes to them are ignored. The drain error and drain stopped bits are set at the edges given under Drain and cleared by a restart. The drain idle bit is defined in the subsection ECO 2 below.

ECC_ERROR
~~~~~~~~~

``ECC_ERROR`` locates the first directory read that the SEC-DED decoder finds uncorrectable. It records every kind of read that passes the decoder: lookups from the front, reissues from the replay queue, and the split engine's check reads and doubling copy reads. ``ECC_COUNT`` still counts lookups only. The source bit is 0 for a lookup or a reissue and 1 for an engine read.

The recorded index is the one that the read used at E3, which for a lookup is its hash masked by the ``G`` in effect at E3 and for an engine read is the word address that it reads. A doubling can raise ``G`` between E3 and the capture, so the E3 index travels with the read through R3, R4 and R5 instead of being computed again from the returned hash. With edges numbered from the read's E3 as in the Pipeline table, the decoder's flags are registered at E6 together with a copy of the R5 index, and ``ECC_ERROR`` captures from these registers at E7, the edge at which ``ECC_COUNT`` counts the same lookup. At E7 R5 already holds a later read, which is why the index is taken from the registered copy.

While the valid bit is 1, later uncorrectable reads leave the register unchanged, although ``ECC_COUNT`` still counts the lookups among them. A write of any value clears the register. A write at the capture edge wins, and the read that would have been captured at that edge is not recorded, as for ``ECC_COUNT``. Lookups and engine reads share the E3 slot, so two reads never fail at the same edge, and of two that fail in neighbouring cycles the earlier one is recorded.

``rst_core_n`` clears the register. ``presetn`` alone leaves it as it is, as it leaves every ``clk_core`` register. An access during a core reset is refused with ``apb_pslverr`` like an access to any register (see Clocks and resets). After a core reset the first access that completes without ``apb_pslverr`` reads 0, because no read passes the decoder until the directory has been initialized again. After an APB reset alone the first access reads the value held through it.

``ECC_ERROR`` is added by ECO 1. Release 1.1 has no register at 0x44 and answers an access there with ``apb_pslverr``, as it does for every offset above 0x40. From ECO 1 on, 0x44 answers without ``apb_pslverr`` and every offset above 0x44 is unmapped.

ECO 2: drain idle
~~~~~~~~~~~~~~~~~

ECO 2 adds the drain idle bit, ``STATUS[5]``, which tells software when the ring can be moved. The bit is 1 when every burst that the drain has issued has had its response taken by the drain, so that no address, data beat or response of a burst is outstanding. It is 0 from the edge at which a burst is issued, which is the edge at which ``axi_awvalid`` rises for that burst, until the edge after the B handshake of its response (see Drain). If the last outstanding response is taken at the edge at which another burst is issued, the bit stays 0.

The bit reads 1 after a core reset, in the stopped state, which begins only after the bursts issued before the error have completed, and whenever the drain is disabled and idle. Writes to ``STATUS`` are still ignored. ``presetn`` alone does not affect the bit, which goes on following the bursts.

ECO 2 is made on the final database of the 937.5 MHz speed grade of release 1.3 as a metal-only change from spare cells, and it adds no register. The bit is the zero test of the drain's existing count of bursts that await their responses, and it enters the read multiplexer of the register file, so bit 5 of the held read data in the APB crossing is the only register whose next state changes. The new logic lies on the read path from the held APB address to the held read data, which the crossing's existing bound of one ``clk_core`` period already covers, so it needs no new timing exception. The other bits of ``STATUS``, every other register and offset, and the rest of the grade's function are unchanged. Without ECO 2, ``STATUS[5]`` reads 0 in every configuration.

Scan and clock gating
---------------------

Scan uses 16 chains stitched by placement after synthesis. No chain mixes the two clock domains, so no lockup latch is needed. The scan ports stand in the RTL with ``scan_out`` tied low and are connected when the chains are stitched. ``scan_en`` drives the test enable of every clock gate and the scan enable of every scan flip-flop. ``test_mode`` selects the reset pins in place of the synchronized resets.

Clock gates (ICGx1 behind a wrapper) gate the wide register groups: the front stages, the replay entries, the response queue entries, the AXI address and data registers, the log's held record half and the configuration registers. A gate is open while its group loads and while the synchronized reset of its domain is asserted, so every gated register with a reset value is reset like any other.

Verification figures
--------------------

The testbench prints three figures from its workload run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Goal
   * - ``lookup_rate_pct``
     - accepted lookups per cycle, in percent, over at least 1,000 cycles with ``req_valid`` always high, ``rsp_ready`` always high and no split
     - 100
   * - ``split_lookup_rate_pct``
     - the same, over the cycles from the acceptance of split commands to their acknowledges, including doublings
     - at least 75
   * - ``lookup_latency_cycles``
     - the longest time from acceptance to response transfer of a lookup that was not diverted, with ``rsp_ready`` high
     - at most 8

Timing constraints
------------------

Sign-off times the block in three modes at the SS, TT and FF corners. In operation (``func``) ``scan_en`` and ``test_mode`` are held low, ``clk_core`` has a period of 1.25 ns and ``pclk`` of 10 ns. In shift mode (``shift``) both pins are held high, both resets are held released and both clocks have a period of 10 ns. In capture mode (``capture``) ``test_mode`` is held high and ``scan_en`` low, so that every register takes its functional input once, with the resets coming from the pins past their synchronizers. The flow builds the placement, the clock tree and the repairs against constraints of its own, which are those of operation without the two held pins, with one bound on the test pins, and with the hold of the reset pins timed as capture mode times it.

Capture cycle
~~~~~~~~~~~~~

A scan pattern shifts with ``scan_en`` high, drops ``scan_en``, pulses the clocks once for capture, and raises ``scan_en`` again to shift out. ``test_mode`` stays high through every pattern. In the capture cycle of 10 ns the tester pulses both clocks once: ``pclk`` rises at the start of the cycle and ``clk_core`` 5 ns later, each high for half the period. It drives ``presetn`` and the ``apb_*`` and ``scan_in[15]`` inputs within 4 ns after the ``pclk`` edge and every other input, ``rst_core_n`` among them, within 4 ns after the ``clk_core`` edge, and strobes each output 6 ns after the edge of its clock, so that the tester keeps 40% of the period on every port, as in shift mode.

It follows for the paths between the two clocks that each launches on the pulse of one clock and is captured on the pulse of the other, 5 ns later: from ``pclk`` to ``clk_core`` within the capture cycle, and from ``clk_core`` to the ``pclk`` edge that starts the next cycle. ``capture`` therefore times them as paths of two synchronous clocks 5 ns apart, for setup and for hold, and needs none of the crossing exceptions of ``func``. Hold on these paths has 5 ns of margin by construction, and setup has 5 ns less the path. A path from ``rst_core_n`` to a ``pclk`` register, or from ``presetn`` to a ``clk_core`` register, is timed the same way from the edge that the tester drives the pin against. The paths that only ``capture`` times with hold are those from the reset pins through the ``test_mode`` bypass of the synchronizers to the reset logic of the registers (681 endpoints in the flow's count of run 16) and to the first stage of each synchronizer.

.. list-table:: Timing exceptions and the endpoints they cover
   :header-rows: 1

   * - Exception
     - Modes
     - ``func``
     - ``shift``
     - ``capture``
     - Flow
     - 937.5 MHz
     - Reason
   * - ``set_max_delay 1250 -ignore_clock_latency`` from ``rst_core_n`` and ``presetn``
     - ``func``, flow
     - 6
     -
     -
     - 687
     - 1,066.7
     - The reset pins are asynchronous in operation and enter two-flop synchronizers, so they are bounded by one ``clk_core`` period in place of a clock. In ``func`` the endpoints are the first stages of the four synchronizers and two inputs of the ``test_mode`` bypass, where the path from the pin ends at a gate whose output ``test_mode`` holds constant. The flow leaves ``test_mode`` free, so there the bypass passes the pins to the reset logic of the registers and to the enables of clock gates as well, and the bound is tighter than the 10 ns of capture would need. ``shift`` holds both pins released, and ``capture`` times them as data inputs.
   * - ``set_false_path -hold`` from ``rst_core_n`` and ``presetn``
     - ``func``
     - 6
     -
     -
     -
     - unchanged
     - In operation the first synchronizer stage takes either value of the pin, so hold does not apply. ``capture`` times the hold of the reset pins as data inputs, and the flow times it as ``capture`` does, so that every hold repair of the flow covers the reset paths through the ``test_mode`` bypass.
   * - ``set_max_delay 1250 -ignore_clock_latency`` from ``pclk`` to ``clk_core``
     - ``func``, ``shift``, flow
     - 240 (239)
     - 92 (92)
     -
     - 240 (239)
     - 1,066.7
     - Address, write data and direction are held before the request toggles, and ``clk_core`` reads them only after the toggle has passed its synchronizer, so one ``clk_core`` period bounds the whole transfer. The endpoints are the configuration registers, the held read data and error flag, the error counters, the request synchronizer and the enables of six clock gates on the configuration registers. In ``shift`` ``scan_en`` selects the scan input of every register at the end of these paths, so the paths carry no value there and the bound is kept as the bound of operation. ``capture`` times the two clocks together (see Capture cycle). The count in ``shift`` is explained below the table.
   * - ``set_false_path -hold`` from ``pclk`` to ``clk_core``
     - ``func``, ``shift``, flow
     - 240 (239)
     - 92 (92)
     -
     - 240 (239)
     - unchanged
     - The held values change only after the acknowledge has come back, so hold does not apply.
   * - ``set_max_delay 1250 -ignore_clock_latency`` from ``clk_core`` to ``pclk``
     - ``func``, ``shift``, flow
     - 35 (34)
     - 34 (34)
     -
     - 166 (34)
     - 1,066.7
     - Read data and error flag are held before the acknowledge toggles, and ``pclk`` reads them only after the toggle has passed its synchronizer, so the same bound applies. The 34 endpoints reached from ``clk_core`` registers are ``apb_prdata`` (32), ``apb_pslverr`` and the acknowledge synchronizer in every mode. The others are reached only from ports whose input delay refers to ``clk_core``, and another exception governs them: ``rst_core_n`` under the reset bound (in ``func`` the ``pclk`` synchronizer of the core reset, in the flow the ``pclk`` registers that the pin reaches through the bypass, its synchronizer among them), and in the flow ``scan_en`` under the bound on the test pins (``SE`` of the 85 ``pclk`` flip-flops).
   * - ``set_false_path -hold`` from ``clk_core`` to ``pclk``
     - ``func``, ``shift``, flow
     - 35 (34)
     - 34 (34)
     -
     - 166 (34)
     - unchanged
     - The held values change only after the next request has arrived, so hold does not apply.
   * - ``set_max_delay 6000`` from ``scan_en`` and ``test_mode``
     - flow only
     -
     -
     -
     - 7,547
     - 6,000
     - Sign-off holds both pins in every mode, so the flow needs them only as start points for buffering and hold repair. They switch only with the clocks at the 10 ns shift period, 40% of which the tester takes, so their trees get the remaining 6 ns. The endpoints are ``SE`` of 6,811 flip-flops and 53 clock gates and, through the ``test_mode`` bypass, the reset logic of 634 registers and 49 gate enables.
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``, ``capture``
     -
     -
     -
     -
     - unchanged
     - ``scan_en`` is tied low in operation and low in the capture cycle, so every scan flip-flop takes its functional input and the clock gates follow their enables.
   * - ``set_case_analysis 0`` on ``test_mode``
     - ``func``
     -
     -
     -
     -
     - unchanged
     - ``test_mode`` is tied low in operation, so the resets come through their synchronizers.
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     -
     -
     -
     -
     - unchanged
     - Shift mode holds ``scan_en`` high, so every scan flip-flop takes its scan input and every clock gate is open.
   * - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``, ``capture``
     -
     -
     -
     -
     - unchanged
     - ``test_mode`` stays high through every scan pattern and bypasses the reset synchronizers, so the patterns drive the resets from the pins.
   * - ``set_case_analysis 1`` on ``rst_core_n`` and ``presetn``
     - ``shift``
     -
     -
     -
     -
     - unchanged
     - The tester holds both resets released while it shifts. Their paths end at ``D`` and enable inputs, which ``scan_en`` deselects at every scan flip-flop and clock gate.

The counts are made by ``make exception-endpoints`` (``scripts/exception_endpoints.tcl``) with OpenSTA on the final database of run 18 at SS, one session for each set of constraints, and equal those of run 16. ``capture`` has no path exception, so its column is empty. The script takes the exceptions as the timer holds them and counts, for each one, the distinct endpoints of the setup paths that the timer finds between the exception's own start and end points. Unconstrained paths are included, so that a hold-only false path is counted on the same paths as the bound beside it. A ``-from`` clock also matches every port whose input delay refers to that clock, so for the crossing bounds the count is repeated with the start points limited to that clock's registers, which is the figure in parentheses.

Sign-off counts 13 exceptions, the six path exceptions and the seven case analyses of the three modes, and 1,108 excepted endpoints (run 18, as in run 16, since ``capture`` adds none), the sum over the modes and the path exceptions, so an endpoint under two exceptions or in both modes is counted each time. The script's ``func`` counts give 562 of them (2 x (6 + 240 + 35)). The other 546 are in ``shift``, which fits 239 endpoints for each exception of the ``pclk`` to ``clk_core`` pair and 34 for each of the other pair, where the script finds 92 and 34. Counted once, 279 endpoints are under at least one exception in ``func`` and 126 in ``shift`` by the script.

The endpoints missing from the script's ``shift`` count for the ``pclk`` to ``clk_core`` pair are the configuration registers behind clock gates (``init_base``, ``ring_base``, ``ring_consumed`` and ``inject_mask``). In the script's session the case analysis ``scan_en = 1`` stops the rising clock edge at every ``ICGx1``, because the Liberty model gives its conditional ``CLK`` to ``GCLK`` arc (``ENA + SE``) for the falling edge only and the timer disables the unconditional arc whenever that condition holds. Those registers then have no ``clk_core`` edge and no path to ``clk_core``, and in that session 4,791 of the 6,820 register and SRAM clock pins have no clock in ``shift``. The sign-off reports for ``shift`` show the gated registers clocked through their gates, so the script's ``shift`` count for this pair is a lower bound.

ECO 1 adds no exception and changes none. It adds 14 endpoints to each ``pclk`` to ``clk_core`` exception in ``func`` and ``shift``: the 12 index bits, the source bit and the valid bit of ``ECC_ERROR``, which an APB write clears, so that they end transfers from ``pclk``. ``make BUILD_DIR=build/eco1 exception-endpoints`` on the ECO database of run 21 counts 254 (253) for both exceptions of that pair in ``func`` and 106 (106) in ``shift``, against 240 (239) and 92 (92) above. In the flow's constraints the same pair counts 254 (253), the reset bound 702 against 687 (the 15 new registers with a reset: the index, source and valid bits of ``ECC_ERROR`` and the engine flag beside the flags) and the bound on the test pins 7,622 against 7,547 (``SE`` of the 60 new flip-flops and the reset logic of the same 15 registers through the ``test_mode`` bypass). Every other count of the table is unchanged. Sign-off counts the same 13 exceptions and 1,164 excepted endpoints on that database (run 21), 56 more than on release 1.1: 14 for each of the two exceptions of the pair in each of the two modes.

Speed grade 937.5 MHz
~~~~~~~~~~~~~~~~~~~~~

The 937.5 MHz speed grade runs ``clk_core`` at a period of 1.0667 ns in operation. It is built from the sources of release 1.1 with ECO 1 and adds a response register at the AXI B channel, described below. ``pclk`` keeps its period of 10 ns, and shift and capture modes keep their 10 ns clocks. The constraints of ``func``, ``shift`` and the flow (``constraints/hde_937_func.sdc``, ``hde_937_shift.sdc`` and ``hde_937_flow.sdc``) set ``core_period`` to 1066.7 and source the files of release 1.1, and ``constraints/hde_937_capture.sdc`` uses the capture constraints of release 1.1 as they are.

The port budgets are those of release 1.1 and stay in ns rather than following the period. They cover the launch in the neighbouring block and the wire outside hde, and neither shrinks with the clock of this block. The part of each ``clk_core`` cycle that is left to the block therefore shrinks by 183.3 ps on every ``clk_core`` port. The APB port and the last scan chain are timed on ``pclk``, whose period does not change. The table gives the budgets of ``func`` and the period less the budget.

.. list-table:: Port budgets in operation
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Left at 1.25 ns
     - Left at 1.0667 ns
   * - ``req_*``, ``rsp_*``
     - ``clk_core``
     - 500 ps
     - 750 ps
     - 566.7 ps
   * - ``split_*``
     - ``clk_core``
     - 550 ps
     - 700 ps
     - 516.7 ps
   * - ``axi_*``
     - ``clk_core``
     - 650 ps
     - 600 ps
     - 416.7 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 500 ps
     - 750 ps
     - 566.7 ps
   * - ``apb_*``, ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 4.0 ns
     - 6.0 ns
     - 6.0 ns

In release 1.1 the drain stops the issue of a burst in the cycle in which an error response is on the B channel (``axi_bvalid`` high and ``axi_bresp`` other than OKAY). Apart from the registers that take the B channel inputs, this is their only use, and it reaches the ``axi_awvalid`` register through the issue logic. The grade removes it and registers the B channel at the port. The response status is loaded only in the cycle of a handshake, and every part of the drain, the issue among them, sees each response in the cycle after its handshake. Records are freed and the drain error is set at the edges given under Drain. Only the issue sees an error response one cycle later.

One burst can therefore follow an error response, and this is defined behaviour of the grade. A burst whose issue falls in the cycle of the error handshake is issued, and the registered error stops the issue from the next cycle on, so no second burst follows. The burst is sent in full and its response is taken. Like every response after the first error, it frees nothing and leaves ``DRAIN_ERROR_SEQ`` unchanged. The drain stopped bit is set only after this response too. The burst carries records that follow the failed burst, and a restart resumes from ``DRAIN_ERROR_SEQ``, so they are written again.

The APB crossing bounds in both directions and the bound on the reset pins are one ``clk_core`` period, and in the grade they are 1,066.7 ps in every set of constraints that applies them. The reasons given in the table do not depend on the length of the period. The hold false paths, the 6 ns bound on the test pins and the case analyses are those of release 1.1. The column 937.5 MHz of the table of timing exceptions gives the bound of each exception in the grade, in ps. On the grade's final database of run 25, ``make GRADE=hde_937 exception-endpoints`` gives the counts of the ECO database of run 21 for every exception and mode, 254 (253) for each exception of the ``pclk`` to ``clk_core`` pair in ``func`` among them, since the response register takes the B channel from ports that no exception names. Sign-off counts the same 13 exceptions and 1,164 excepted endpoints on that database.
