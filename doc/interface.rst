Chemainus-LSC interface
=======================

This document gives everything that can be seen at the ports and registers of
``lsc``, with the exact cycle of each event, so that you can build a bench or a
driver from it. Cycle numbers count rising edges of ``clk_core`` unless a
sentence names ``pclk``. "Edge n" is the n-th rising edge after a reference
cycle 0, and a signal sampled at edge n was valid in cycle n-1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Core clock, 7.30 ns (137 MHz).
   * - ``rst_core_n``
     - in
     - async
     - Checker reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``clk_core``.
   * - ``pclk``
     - in
     - 
     - APB clock, 20 ns, asynchronous to ``clk_core``. It may stop between
       APB accesses while ``rst_core_n`` is high, since checking, faults and
       replay need ``clk_core`` alone. A configuration write takes effect
       once ``pclk`` has run until ``CFG_STATUS.BUSY`` reads 0.
   * - ``presetn``
     - in
     - async
     - APB reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``pclk`` (and a second one on ``clk_core`` for
       the configuration copy).
   * - ``c0_ret_valid[1:0]``
     - in
     - clk_core
     - Core 0 retirement slot valids. Bit 0 is slot 0, the older instruction.
   * - ``c0_ret_rec0[111:0]``, ``c0_ret_rec1[111:0]``
     - in
     - clk_core
     - Core 0 retirement records for slots 0 and 1.
   * - ``c1_ret_valid[1:0]``, ``c1_ret_rec0[111:0]``, ``c1_ret_rec1[111:0]``
     - in
     - clk_core
     - Core 1 retirement, as for core 0.
   * - ``fault``
     - out
     - clk_core
     - Divergence fault, registered. Sticky until ``rst_core_n``.
   * - ``trc_data[63:0]``
     - out
     - clk_core
     - Replay beat.
   * - ``trc_valid``
     - out
     - clk_core
     - Beat valid. Registered, low in reset and while no replay is pending.
   * - ``trc_ready``
     - in
     - clk_core
     - Beat accepted by the receiver.
   * - ``ft_in[143:0]``
     - in
     - clk_core
     - Flash prefetch read bus from the north neighbour.
   * - ``ft_out[143:0]``
     - out
     - clk_core
     - ``ft_in`` delayed by exactly one ``clk_core`` cycle.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control.
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - Write data.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - Read data, ready and error. All three are registered.
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - Scan shift enable and test mode. Both must be 0 in functional mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - 
     - Scan chains 0 to 6 on ``clk_core``, chain 7 on ``pclk``. The outputs
       are 0 in the RTL and are connected when the chains are stitched.

Retirement records
------------------

A record has 112 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``pc``
     - Program counter
   * - 63:32
     - ``data``
     - Write-back data or store data
   * - 95:64
     - ``addr``
     - Store address
   * - 100:96
     - ``rd``
     - Destination register
   * - 104:101
     - ``be``
     - Store byte enables
   * - 111:105
     - ``kind``
     - Bit 0 marks a register write-back, bit 1 a store. Bits 6:2 are
       folded into the signature but have no meaning to the checker.

An instruction that both writes back and stores (an atomic memory
operation) has one ``data`` field, whose value the core chooses, and the
checker folds that value into both signatures. A divergence in the other
value is not seen.

The ports are valid-only. The checker never stalls a core, and a record is
taken at every rising edge at which its valid bit is 1. The valid patterns
``01``, ``10`` and ``11`` carry one, one and two records. Slot 0 is older than
slot 1, so with ``11`` the record in slot 0 comes first.

Packing
-------

Each packer keeps the records of its core in order and forms pairs of two. It
holds at most one record between cycles. In each cycle it takes the held
record, then the valid records of its port in slot order, and forms a pair from
the first two when there are at least two. The first record of a pair is its
slot 0. The remainder, if any, is held.

Pairs are numbered from 0 after ``rst_core_n`` in each core separately. The
number is 32 bits wide and wraps. Pair ``n`` of core 0 is compared with pair
``n`` of core 1.

Idle flush
~~~~~~~~~~

A record that waits for its partner would never be compared if both cores
halted on an odd count. Let cycle L be the last cycle in which either port had
a valid record. If neither port is valid in cycles L+1 to L+16, both packers
hold a record, and the skew is 0, then both packers close a half pair. The
half pair has the held record in slot 0 and 112 zero bits in slot 1. It
enters the pipeline exactly as a pair whose completing record was valid at its
port in cycle L+16. Slot 1 of a half pair is stored, folded and replayed as
112 zero bits.

Equal instruction counts mean that both held records are the same
instruction, so the rings stay aligned after a flush.

Pipeline and fault latency
--------------------------

Cycle 0 is the cycle in which the trailing core's record that completes pair
``n`` is valid at its port (for a half pair, cycle L+16 above).

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - Records captured in the port registers
   * - 2
     - Pair formed, pair counter advanced, skew counter updated
   * - 3
     - Pair written to its ring at slot ``n mod 256``
   * - 4
     - Read of pair ``n`` issued to both rings, if the compare pointer is at
       ``n``
   * - 5
     - Read data captured
   * - 6
     - Pair CRCs registered
   * - 7
     - Pair CRCs compared, running signatures folded, log entry written
   * - 8
     - ``fault`` rises

``fault`` is therefore high from cycle 8, a fault latency of 8 cycles against
the limit of 9. The compare pointer issues one read a cycle while both rings
hold pairs that have not been read, so a pair is compared at most one cycle
after the previous one and the latency holds in steady traffic at one pair per
core per cycle.

Signatures
----------

Every pair that is read for comparison is folded into two CRC-32 signatures
for each core. The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7) in
its usual reflected form: the message is taken as bytes, least significant
bit first, with the register shifting right against the reversed polynomial
0xEDB88320.

Message of a pair
~~~~~~~~~~~~~~~~~

The register-write message of a pair is 152 bits (19 bytes) and the store
message is 136 bits (17 bytes). Byte 0 holds bits 7:0, so bit 0 is folded
first. Slot 0 takes the low bits.

.. list-table:: Register-write message, 76 bits a record
   :header-rows: 1

   * - Bits (slot 0)
     - Bits (slot 1)
     - Content
   * - 31:0
     - 107:76
     - ``pc``
   * - 38:32
     - 114:108
     - ``kind``
   * - 43:39
     - 119:115
     - ``rd`` if ``kind[0]``, else 0
   * - 75:44
     - 151:120
     - ``data`` if ``kind[0]``, else 0

.. list-table:: Store message, 68 bits a record
   :header-rows: 1

   * - Bits (slot 0)
     - Bits (slot 1)
     - Content
   * - 31:0
     - 99:68
     - ``addr`` if ``kind[1]``, else 0
   * - 63:32
     - 131:100
     - ``data`` if ``kind[1]``, else 0
   * - 67:64
     - 135:132
     - ``be`` if ``kind[1]``, else 0

Pair CRCs and running signatures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write ``crc(s, m)`` for the CRC register after folding message ``m`` into the
register value ``s``, with no final XOR.

- The pair CRCs are ``crc(0, m)`` of the pair's register-write and store
  messages.
- Each running signature register starts at 0xFFFFFFFF after ``rst_core_n``
  and becomes ``crc(s, m)`` when a pair is folded.
- Registers and log entries show the running signature XOR 0xFFFFFFFF. That
  value is the standard CRC-32 of all messages folded since reset, taken as
  one byte string. It reads 0 after reset.

The standard check value of the CRC, for the ASCII string ``123456789``, is
0xCBF43926.

Comparison
~~~~~~~~~~

A register-write mismatch is a pair whose register-write pair CRCs differ
between the cores, and a store mismatch likewise. A divergence whose two
messages give equal CRCs is missed, with a probability of 2^-32 for random
data. A store of ``be`` = 0 with zero address and data folds like no store,
but the difference in ``kind`` is then still found by the register-write
signature.

Skew
----

The skew is the number of records taken from core 0 minus those from core 1
since ``rst_core_n``. It is updated at edge 2 from the port registers and
saturates at +1023 and -1023. A skew fault is raised when the magnitude
exceeds ``SKEW_LIMIT``. For records at the ports in cycle 0, ``fault`` rises
at edge 4. A skew is judged with the ``clk_core`` copy of the configuration
in force in the cycle before its edge 3. With ``SKEW_LIMIT`` = 0 any
difference faults, so it suits only cores that retire in the same grouping.

Ring bound and overrun
----------------------

Each ring holds 256 pairs. A pair is uncompared while its read has not been
issued. A ring may hold at most 184 uncompared pairs, so that the replay
window survives every write that can happen before a fault stops the writes
(the specification derives the figure). A pair that is formed while its ring
already holds 184 uncompared pairs is an overrun. The count is the ring's
write count less the compare pointer, both as they stand before edge 3, so a
read issued at that same edge does not make room. The pair is not written,
and it raises ``fault`` at its edge 4 whatever the enables and the mask say, so the
rings freeze and the skew is exact up to the fault. After it the skew still
counts and can saturate (Faults). Overrun cannot happen while the skew
stays within a limit of 255, because 255 records are fewer than 184 pairs.

Faults
------

.. list-table::
   :header-rows: 1

   * - Source
     - Raised at
     - Gated by
   * - Register-write mismatch
     - edge 8 of the pair
     - ``CTRL.FAULT_EN``, ``FAULT_MASK.REG``
   * - Store mismatch
     - edge 8 of the pair
     - ``CTRL.FAULT_EN``, ``FAULT_MASK.STORE``
   * - Skew over the limit
     - edge 4 of the records
     - ``CTRL.FAULT_EN``, ``FAULT_MASK.SKEW``
   * - Overrun
     - edge 4 of the pair
     - nothing

``fault`` stays set until ``rst_core_n``. ``STATUS.CAUSE`` records every
source that was raised at the edge where ``fault`` rose.

At the fault, ring writes stop: a pair that would be written at a later edge
is dropped. Records are still taken, and the skew still counts, so a core
that keeps retiring drives ``SKEW`` to +1023 or -1023. Comparison
goes on until the compare pointer reaches the last pair written to the
trailing ring, and those comparisons are logged with the ``AFTER`` flag.

Fault pair
~~~~~~~~~~

The fault pair ``F`` ends the replay window.

- On a mismatch fault, ``F`` is the pair whose comparison raised it.
- On a skew or overrun fault, the reads in flight at the edge T where
  ``fault`` rises finish their comparison. These are the pairs compared at
  edge T or later whose read was issued at edge T or earlier, which is at most
  four pairs. The first of them whose pair CRCs differ, masked or not, becomes
  ``F``. If none differs, ``F`` is the last pair issued at or before T.
- When a mismatch and a skew or overrun raise ``fault`` at the same edge,
  ``F`` is the mismatch pair.
- If no read was issued since ``rst_core_n`` when ``fault`` rose, there is no
  fault pair and no window. ``FPAIR_VALID``, ``FAULT_PAIR``, ``REPLAY_BUSY``
  and ``REPLAY_DONE`` then stay 0, and ``STATUS.NO_WINDOW`` is set at the
  edge at which ``fault`` rises. This is a flag, so a pair number that has
  wrapped to 0 still counts as compared.

``FAULT_PAIR`` and ``STATUS.FPAIR_VALID`` show ``F`` once it is known, at
most three cycles after ``fault`` rises. ``FAULT_PAIR`` reads 0 until
``FPAIR_VALID`` is set.

Mismatch log
------------

The log has ``LOG_ENTRIES`` entries (10 in this build). While ``CTRL.LOG_EN``
is 1, each comparison in which either pair CRC differs writes the next free
entry at edge 7. The log is filled in order and keeps the first divergences.
A mismatch that finds the log full while ``LOG_EN`` is 1 is dropped, and
``LOG_COUNT.LOST`` is set. With ``LOG_EN`` at 0 nothing is written and
``LOST`` does not change.
Entries are cleared only by ``rst_core_n``.

.. list-table:: Log entry
   :header-rows: 1

   * - Word
     - Content
   * - +0x00 ``PAIR``
     - Pair number
   * - +0x04 ``SIG_C0_REG``
     - Core 0 register-write signature, after folding this pair
   * - +0x08 ``SIG_C0_STORE``
     - Core 0 store signature, after folding this pair
   * - +0x0C ``SIG_C1_REG``
     - Core 1 register-write signature, after folding this pair
   * - +0x10 ``SIG_C1_STORE``
     - Core 1 store signature, after folding this pair
   * - +0x14 ``CYCLE``
     - Cycle stamp
   * - +0x18 ``FLAGS``
     - Bit 0 ``REG`` (register-write CRCs differ), bit 1 ``STORE`` (store
       CRCs differ), bit 2 ``MASKED`` (no differing source was enabled and
       unmasked, so this entry raised no fault), bit 3 ``AFTER`` (``fault``
       was already set before the edge that writes the entry, so a pair
       compared at the edge where ``fault`` rises has it clear)
   * - +0x1C
     - Reads 0

The cycle counter is 0 after ``rst_core_n`` and counts every rising edge of
``clk_core`` from the first edge at which records are taken (see Resets). An
entry holds the counter value from before the edge that writes it. For a pair
compared without backlog, whose completing record is sampled at the k-th edge
at which records are taken (k = 0 for the first), the stamp is k + 6. The
counter wraps at 2^32.

Replay and trace port
---------------------

Replay starts once ``fault`` is set, ``F`` is known and the comparisons after
the fault have drained. It reads the window from both rings, oldest pair
first, through the read port that comparison used. Let I be the edge at
which the last comparison read is issued and V the edge at which
``FPAIR_VALID`` is set. ``STATUS.REPLAY_BUSY`` rises at edge max(I + 4,
V + 1), and ``trc_valid`` rises with the first beat four edges later. After a
mismatch fault at edge T with no pair behind ``F``, that is edge T + 1 and
edge T + 5.

- If at least 65 pairs up to and including ``F`` were compared since
  ``rst_core_n``, the window is the 65 pairs ``F-64`` to ``F``, computed
  modulo 2^32. A sticky flag, not the value of ``F``, tells the two cases
  apart, so the window is right after the pair number wraps.
- Otherwise the window is pairs 0 to ``F`` and ``STATUS.SHORT`` is set.
- With no fault pair, nothing is sent and ``STATUS.NO_WINDOW`` is set.

Each pair is sent as 7 beats of the 448-bit word ``{core1_pair,
core0_pair}``, where a core's pair is ``{slot1_record, slot0_record}``. Beat
``b`` carries bits ``64b+63`` to ``64b``, so beat 0 carries core 0's slot 0
``pc`` and ``data``, and beat 3 carries the top 32 bits of core 0's pair in
bits 31:0 and the low 32 bits of core 1's pair in bits 63:32.

The trace port is valid/ready. A beat is transferred at a rising edge at which
``trc_valid`` and ``trc_ready`` are both 1. While ``trc_valid`` is 1 and the
beat is not taken, ``trc_valid`` and ``trc_data`` hold. ``trc_ready`` may be
held low for any time. ``trc_valid`` is 0 in reset, before the replay and
after its last beat. With ``trc_ready`` at 1, each pair takes 9 cycles: its
7 beats on consecutive edges, then 2 cycles in which the next pair is read.
``STATUS.REPLAY_BUSY`` is set from the start of the replay (above) until the
last beat of ``F`` is taken. At that edge it clears and
``STATUS.REPLAY_DONE`` is set. The port has no framing signal. The receiver knows the window from ``FAULT_PAIR`` and
``STATUS.SHORT``, which are fixed before the first beat. ``rst_core_n`` ends
a replay, and beats not yet taken are lost.

Feed-through
------------

``ft_out`` equals ``ft_in`` one ``clk_core`` cycle earlier. The 144 flops
have no reset, so the bus passes data during ``rst_core_n`` too.

Registers
---------

The APB3 slave runs on ``pclk``. Every access takes at least one wait state,
because ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are registered. The
configuration registers live on ``pclk`` and answer in one wait state. The
other registers live on ``clk_core``. A read of one of them sends a request
across the clock boundary and holds ``apb_pready`` low until the value comes
back, which takes 5 wait states. A read that finds the handshake of an
earlier read still returning its acknowledge waits for it first. Behind a
read that completed normally it then takes up to 6 wait states. After
``presetn``, or behind a read that ``rst_core_n`` ended, it takes up to 8
(see Resets). In the RTL no ``clk_core`` access whose setup phase starts in
the cycle in which ``presetn`` rises, or later, takes more than 8 wait
states. In silicon a synchronizer can add one edge.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 10 8 56

   * - Offset
     - Name
     - Domain
     - Access
     - Fields (reset value)
   * - 0x000
     - ``CTRL``
     - pclk
     - RW
     - [0] ``FAULT_EN`` (1), [1] ``LOG_EN`` (1)
   * - 0x004
     - ``SKEW_LIMIT``
     - pclk
     - RW
     - [7:0] limit (64)
   * - 0x008
     - ``FAULT_MASK``
     - pclk
     - RW
     - [0] ``REG``, [1] ``STORE``, [2] ``SKEW`` (all 0). A set bit masks the
       source.
   * - 0x00C
     - ``CFG_STATUS``
     - pclk
     - RO
     - [0] ``BUSY``: a configuration transfer is pending or in flight.
       [1] ``CORE_RESET``: the ``clk_core`` domain is in reset, as seen on
       ``pclk`` through a two-flop synchronizer. It changes at the second
       ``pclk`` edge after the domain enters reset (``rst_core_n`` falls) or
       leaves it (the third ``clk_core`` edge after ``rst_core_n`` rises). After
       ``presetn`` rises it reads 1 until the fourth ``pclk`` edge after the
       rise, so an access whose setup phase starts at the second edge or
       earlier reads 1.
       In silicon each figure can grow by one edge.
   * - 0x010
     - ``STATUS``
     - clk_core
     - RO
     - [0] ``FAULT``, [1] ``CAUSE_REG``, [2] ``CAUSE_STORE``,
       [3] ``CAUSE_SKEW``, [4] ``CAUSE_OVERRUN``, [5] ``FPAIR_VALID``,
       [6] ``REPLAY_BUSY``, [7] ``REPLAY_DONE``, [8] ``NO_WINDOW``,
       [9] ``SHORT`` (all 0)
   * - 0x014
     - ``FAULT_PAIR``
     - clk_core
     - RO
     - Fault pair number (0)
   * - 0x018
     - ``SKEW``
     - clk_core
     - RO
     - Current skew, two's complement, sign-extended (0)
   * - 0x01C
     - ``LOG_COUNT``
     - clk_core
     - RO
     - [3:0] entries written, [8] ``LOST`` (0)
   * - 0x020
     - ``SIG_C0_REG``
     - clk_core
     - RO
     - Core 0 register-write signature. Reading it takes the snapshot (0).
   * - 0x024
     - ``SIG_C0_STORE``
     - clk_core
     - RO
     - Core 0 store signature, from the snapshot (0)
   * - 0x028
     - ``SIG_C1_REG``
     - clk_core
     - RO
     - Core 1 register-write signature, from the snapshot (0)
   * - 0x02C
     - ``SIG_C1_STORE``
     - clk_core
     - RO
     - Core 1 store signature, from the snapshot (0)
   * - 0x030
     - ``SIG_PAIRS``
     - clk_core
     - RO
     - Number of pairs folded, from the snapshot (0)
   * - 0x034
     - ``CFG_ACTIVE``
     - clk_core
     - RO
     - Configuration in force on ``clk_core``: [0] ``FAULT_EN``, [1]
       ``LOG_EN``, [15:8] ``SKEW_LIMIT``, [18:16] ``FAULT_MASK``
       (0x0000_4003)
   * - 0x100 + 0x20 i
     - ``LOG[i]``
     - clk_core
     - RO
     - Entry i, i = 0 to ``LOG_ENTRIES`` - 1, eight words as above (0)

Reserved bits read 0 and ignore writes. An access to an address outside the
map, to ``LOG[i]`` with i at or above ``LOG_ENTRIES``, or a write to a
read-only register completes after 1 wait state with ``apb_pslverr`` = 1,
read data 0 and no effect.

Signature snapshot
~~~~~~~~~~~~~~~~~~

The running signatures change every cycle under traffic, and each APB read
crosses the clock boundary on its own, so two separate reads would come from
different pairs. A read of ``SIG_C0_REG`` therefore copies all four signatures
and ``SIG_PAIRS`` in one ``clk_core`` cycle, and returns the first of them.
Reads of ``SIG_C0_STORE``, ``SIG_C1_REG``, ``SIG_C1_STORE`` and ``SIG_PAIRS``
return the copy. Read ``SIG_C0_REG`` first, then the others, to get five
values that belong to one pair count.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The whole configuration word (``CTRL``, ``SKEW_LIMIT`` and ``FAULT_MASK``) is
copied to ``clk_core`` by a request/acknowledge handshake and loaded there in
one cycle, so the ``clk_core`` copy never holds a mix of two words. The word is
taken into a holding register without reset, which changes only while the
handshake is idle and ``pclk`` is out of reset. A transfer starts when a
configuration register is written, after ``presetn`` is released, and after
``pclk`` sees the ``clk_core`` domain leave reset. A write during a transfer is
sent by the next one, so the ``clk_core`` copy ends equal to the last value
written. The copy takes effect within 24 ``pclk`` cycles of the write, or of
the release of ``rst_core_n`` for a write made during it, and no earlier than
the third ``clk_core`` edge after the ``pclk`` edge that completes the write.
``CFG_STATUS.BUSY`` is 0 once it has.

The ``clk_core`` copy has no asynchronous reset (revision C's copy of
``INJECT`` is the one exception, see Fault injection). ``presetn`` reaches it
through a two-flop synchronizer on ``clk_core``, and while the synchronized
level is low the copy loads the reset word in one cycle, like a transfer. An
asynchronous reset would let the bits of the copy change at different times
near a clock edge (``SKEW_LIMIT`` from 32 to 64 could read 0 for an instant
and latch a false skew fault). The copy keeps its value through
``rst_core_n``, so a checker reset alone judges the first pairs after it with
the programmed configuration. ``clk_core`` must run while ``presetn`` is
low.

Reads from ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~

For a read of a ``clk_core`` register, the address crosses in a holding
register and the value is sampled in one ``clk_core`` cycle into a holding
register without reset, which then crosses back. A 32-bit value is always
taken whole. A log entry is written in one cycle, so a word read in the same
cycle gives the old value. Entries below ``LOG_COUNT`` do not change until
``rst_core_n``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_core_n``
     - 10 ``clk_core`` cycles (73 ns)
     - Clears packers, pair counters, rings' write counts, compare pointer,
       signatures and their snapshot, skew, log, ``fault``, replay and the
       trace buffer. The ring contents are kept but unreachable. The ``clk_core`` configuration
       copy keeps its value, except revision C's copy of ``INJECT``. APB
       reads of ``clk_core`` registers are refused while the domain is in
       reset (see the list below). Pairing
       restarts at the next record of each core. If the cores were not at the
       same instruction when the reset ended, the pairs after it differ and
       ``fault`` rises, so ``rst_core_n`` must be asserted together with both
       cores' resets.
   * - ``presetn``
     - 3 ``pclk`` cycles (60 ns)
     - Clears the APB slave, the configuration registers and both
       handshakes. The ``clk_core`` configuration copy loads the reset values
       at the third rising edge of ``clk_core`` after ``presetn`` falls, so a
       pair compared at the fourth edge or later is judged with them. (In
       silicon the synchronizer can add one edge.)
       Checking, logging and replay go on with that configuration, which is
       sent again after release.
   * - both
     - as above
     - Every register of the block is at its reset value. The ring contents
       and the holding registers are not reset.

The minimum length of ``rst_core_n`` is set by ``pclk``, which must see it
to abort a read in flight and to send the configuration again. Each reset
clears its own pipelines at once, because their flops take the reset
asynchronously. The exceptions are the ``clk_core`` half of both handshakes
and the configuration copy, which follow their requests synchronously, so
that a reset cannot pulse a load enable while the other clock takes a value.

No port accepts a transfer while the logic behind it is in reset:

- Records are taken only from the second rising edge after the first edge at
  which ``rst_core_n`` is sampled high. A record at the port before that is
  dropped.
- ``trc_valid`` and ``fault`` are 0 in reset.
- ``apb_pready`` is 0 while ``presetn`` is low and until the ``pclk``
  synchronizer releases. An access whose setup phase starts in the first
  ``pclk`` cycle that begins after ``presetn`` rises, or later, completes
  normally. A configuration register access in that cycle takes 1 wait state
  (2 if its setup phase is in the cycle in which ``presetn`` rises), and in
  silicon the synchronizer can add one more.
- A read of a ``clk_core`` register while ``CFG_STATUS.CORE_RESET`` is 1
  completes with ``apb_pslverr`` after 1 wait state, unless the handshake of
  an earlier read is still returning its acknowledge. That is the case after
  ``presetn``, whose reset sets the acknowledge synchronizer, and after a read
  that ``rst_core_n`` ended. Such a read waits for the handshake. It then
  completes with ``apb_pslverr`` if the ``clk_core`` domain is still in reset,
  after up to 4 wait states, and otherwise normally, with a value sampled
  while the domain runs, after up to 8 wait states.
- A read in flight when ``rst_core_n`` is asserted completes either with
  ``apb_pslverr`` or, if its value was sampled while the ``clk_core`` domain
  ran and the domain still ran one cycle later, with that value. A value
  sampled in reset is never returned. The order of the events decides, and
  both outcomes are correct. Either way the read ends no later than it would
  have without the reset, so within the bounds given in Registers.
- Writes to the configuration registers complete normally during
  ``rst_core_n``, and take effect when the ``clk_core`` domain leaves reset.
  In revision C a write of ``INJECT`` = 1 in that time is dropped.

Fault injection (revision C)
----------------------------

Revision C adds a self-test of the fault path, so that software can show that
``fault`` still rises and is reported without a divergence of the cores.
Revisions A and B do not have it, and there ``CTRL[2]`` reads 0 and ignores
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 56

   * - Offset
     - Name
     - Domain
     - Access
     - Fields (reset value)
   * - 0x000
     - ``CTRL``
     - pclk
     - RW
     - [0] ``FAULT_EN`` (1), [1] ``LOG_EN`` (1), [2] ``INJECT`` (0)

``INJECT`` travels to ``clk_core`` in the configuration word, which is 14 bits
in revision C, and takes effect as the other fields do (see Configuration
transfer). While the ``clk_core`` copy of ``INJECT`` is 1, every compared pair
is taken as a pair whose register-write CRCs differ, whatever its records
hold. ``FAULT_EN``, ``FAULT_MASK.REG`` and ``LOG_EN`` act on it as on a real
mismatch, so no stage is added and the latency stays at 8 cycles. A pair is
judged with the copy in force in its comparison cycle, which is the cycle
before its edge 7. The copy must therefore be loaded at the pair's edge 6 or
earlier. ``CFG_ACTIVE`` does not show ``INJECT``.

.. list-table:: Outcome of INJECT
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Set under traffic, ``FAULT_EN`` = 1, ``REG`` not masked
     - The first pair compared with the copy at 1 becomes the fault pair.
       With ``LOG_EN`` = 1 its entry is written at its edge 7 with ``REG`` = 1
       and ``MASKED`` = 0. ``fault`` rises at its edge 8 with
       ``STATUS.CAUSE_REG`` (and any other source raised at the same edge).
       The pairs compared while the rings drain are logged with ``REG`` and
       ``AFTER``. Replay runs as after a real mismatch.
   * - Set with no traffic
     - Nothing happens until a pair is compared.
   * - Cleared under traffic
     - Pairs compared once the copy is 0 are judged on their CRCs again.
       ``fault`` stays set if it rose.
   * - Set while ``fault`` is already set
     - Pairs still compared while the rings drain are logged with ``REG`` and
       ``AFTER``. ``STATUS``, ``FAULT_PAIR`` and the window do not change.
   * - Set with ``FAULT_EN`` = 0 or ``FAULT_MASK.REG`` = 1
     - ``fault`` does not rise from it. With ``LOG_EN`` = 1 each compared pair
       is logged with ``REG`` = 1 and, unless an unmasked store mismatch was
       raised by the same pair, ``MASKED`` = 1, until the log is full and
       ``LOG_COUNT.LOST`` is set.
   * - ``LOG_EN`` = 0
     - Nothing is logged and ``LOST`` does not change.
   * - ``rst_core_n`` alone
     - The ``clk_core`` copy is cleared asynchronously when the reset is
       asserted. On ``pclk``, ``INJECT`` is cleared while
       ``CFG_STATUS.CORE_RESET`` is 1, and a write of 1 in that time is
       ignored (the other ``CTRL`` fields are written). The word sent after
       the release therefore carries 0, and the pairs after the reset are
       judged on their CRCs until software sets ``INJECT`` again.
   * - ``presetn`` alone
     - ``INJECT`` is 0 at once. The ``clk_core`` copy loads 0 with the reset
       word at the third rising edge of ``clk_core`` after ``presetn`` falls.
   * - both
     - ``INJECT`` and its copy are 0.

The clearing in reset keeps a safety controller out of a loop. It answers
``fault`` by resetting the cores and the checker, and without the clearing
the word sent after the release would carry ``INJECT`` = 1 and the first pair
compared would raise ``fault`` again. The clearing needs ``pclk`` to run
during ``rst_core_n``, as the minimum length of the reset already does.
``CFG_STATUS.CORE_RESET`` also reads 1 for the first four ``pclk`` edges after
``presetn`` rises (register map), and a write of ``INJECT`` = 1 in that time
is dropped too. Wait for ``CORE_RESET`` = 0 before you set ``INJECT``.

A write of 1 and then of 0 gives one of two outcomes, and both are correct.
If the 0 is written before the transfer of the 1 has started, the copy never
holds 1. Otherwise the copy holds 1 from the load of that transfer to the
load of the next, which is at most 24 ``pclk`` cycles, and the pairs compared
in that time are injected.

The self-test covers what follows the comparison: the raise with its enable
and mask, ``fault``, ``STATUS.CAUSE_REG``, the fault pair, the log and the
replay. It does not cover the CRC comparators, the store path or the skew
path. An injected fault reads exactly as a register-write divergence, so
hold off the reaction of the safety controller while you test, and read
``STATUS`` and ``LOG[0]`` before you reset the checker, because the reset
clears them.

``INJECT`` exists in revision C alone, which is built on revision A's base.
Do not probe ``CTRL[2]`` to find the revision, because a write of 1 under
traffic raises ``fault``.

Test mode
---------

With ``test_mode`` = 1 the reset synchronizers pass the reset ports straight
through, so the resets are held from their ports during scan shift. With
``scan_en`` = 1 every flop shifts along its chain and the clock gates are
open. The SRAM BIST inputs are tied off, and the memories are tested only
through the functional path. In functional mode both inputs must be 0, and
both resets must be asserted after scan shift, because the configuration
copy holds shifted data until ``presetn``.
