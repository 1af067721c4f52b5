Interface
=========

The builder takes a stream of primitive records sorted by Morton key and
returns the nodes of a bounding-volume hierarchy over them. This chapter
gives what can be seen at the ports and registers of both levels,
``bvh_builder`` and ``bvh_lane``, to the detail a testbench needs. All
signals are active high unless the name ends in ``_n``. Every output is driven
by a register, with three exceptions at ``bvh_builder``. The ``out_`` data
outputs pass one two-input mux after their registers. ``out_valid`` is an OR
of the two entries' valid registers, and it and ``in_ready`` are each ANDed
with the synchronised main reset, so that both fall as soon as the reset is
asserted.

Records
-------

Every record is 256 bits wide. A box is six FP32 values, from the low bits
up: min x, min y, min z, max x, max y, max z.

.. list-table:: Primitive record (``in_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 29:0
     - Morton key
   * - 61:30
     - primitive index (stored with the leaf, not returned)
   * - 253:62
     - box
   * - 255:254
     - reserved, ignored

.. list-table:: Node record (``out_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 191:0
     - box, the union of both children's boxes
   * - 223:192
     - left link
   * - 255:224
     - right link

A link with bit 31 set names a leaf, and bits 30:0 give the leaf's position
in the build's primitive stream (0 for the first record accepted). A link
with bit 31 clear names an internal node by its global index. The null link
is ``0xFFFF_FFFF``.

Box merge
~~~~~~~~~

Each of the six values of a merged box is the smaller (for the min fields) or
larger (for the max fields) of the two children's values. Values are
ordered by their bit patterns read as sign and magnitude, so that -0 lies
below +0. NaNs take part in this order like any other value: a positive NaN
is above +infinity and a negative NaN below -infinity, ordered among
themselves by their payloads. The comparison key of a value ``x`` is
``~x`` when bit 31 is set and ``x ^ 0x8000_0000`` when it is clear,
compared as an unsigned number. No value is replaced or flagged.

Builds and chunks
-----------------

A build is the run of beats up to and including the beat with ``in_last``.
The records of a build are taken in arrival order, the low record of a beat
(``in_data[255:0]``) before the high one. Their positions 0, 1, 2 and so on
are the leaf positions used in links.

The records are cut into chunks. A new chunk starts

* at the first record of a build,
* at a record whose key bits 29:22 differ from those of the record before it
  (the start of a treelet), and
* at a record that follows a chunk of the maximum chunk size (register
  ``MAX_CHUNK``, 256 after reset).

Chunks are numbered 0, 1, 2 and so on in arrival order (the sequence number).
A build holds at most 256 chunks. The records of chunk ``k`` have local
positions 0 to ``n(k) - 1`` and leaf positions ``leaf_base(k) + i``, where
``leaf_base(0) = 0`` and ``leaf_base(k+1) = leaf_base(k) + n(k)``.

Splits
~~~~~~

The split ``δ(i)`` between local leaves ``i`` and ``i+1`` of a chunk is the
number of leading bits that their keys have in common, counted over the 30
key bits. When the two keys are equal, the 8-bit local positions ``i`` and
``i+1`` are appended to the keys, so ``δ(i) = 30 + clz8(i ^ (i+1))``. Split
values lie between 0 and 38.

The boundary split ``β(k)`` between chunks ``k`` and ``k+1`` is formed in the
same way from the last key of chunk ``k`` and the first key of chunk ``k+1``.
When those keys are equal, the 8-bit sequence numbers ``k`` and ``k+1`` are
appended, so ``β(k) = 30 + clz8(k ^ (k+1))``.

Tree over a chunk
~~~~~~~~~~~~~~~~~

A chunk of ``n`` leaves has ``n - 1`` internal nodes. Node ``i`` (0 to
``n - 2``) is the node whose children meet at the split between leaves ``i``
and ``i+1``. The tree is the one given by the bottom-up climb: a subtree
holding leaves ``l`` to ``r`` has the parent

* node ``r``, as its left child, if ``r < n - 1`` and either ``l = 0`` or
  ``δ(r) > δ(l - 1)``;
* node ``l - 1``, as its right child, otherwise.

A tie between ``δ(r)`` and ``δ(l - 1)`` therefore goes to the left parent,
node ``l - 1``. Within a chunk of sorted keys no tie can occur. The subtree
of leaves 0 to ``n - 1`` is the chunk's root: an internal node for
``n > 1``, the single leaf for ``n = 1``.

Upper tree
~~~~~~~~~~

The chunk roots of a build of ``C`` chunks are the leaves of the upper tree,
built by the same rule over the boundary splits ``β(0)`` to ``β(C - 2)``.
Upper node ``j`` joins the subtrees that meet between chunks ``j`` and
``j + 1``. Ties between boundary splits can occur, since one chunk covers a
range of keys, and go to the left parent as above.

Node numbering
~~~~~~~~~~~~~~

The internal nodes of chunk ``k`` have the global indices
``node_base(k) + i``, with ``node_base(0) = 0`` and
``node_base(k+1) = node_base(k) + n(k) - 1``. Upper node ``j`` has the global
index ``node_base(C) + j``, after all chunk nodes. A build of ``N``
primitives gives ``N - 1`` nodes with the indices 0 to ``N - 2``.

The root link of the build is

* the null link for an empty build or after an overflow,
* the link of chunk 0's root for ``C = 1``, a leaf link when the build has
  one primitive, and
* the link of the upper tree's root otherwise.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Error
     - Cause
     - Outcome
   * - overflow
     - a 257th chunk starts
     - the records from that chunk up to ``in_last`` are accepted and
       discarded. The nodes of chunks 0 to 255 are sent as usual, no upper
       node is sent, and the build ends with the null root link
   * - unsorted
     - a key is smaller than the key of the record before it in the build
     - none beyond the flag: chunks are cut and the tree is built over the
       arrival order by the rules above, ties included
   * - keep
     - ``in_keep`` is ``10``
     - the beat is taken as carrying no record, as with ``00``, and ends
       the build when ``in_last`` is set

Each flag is set for the build in which the error occurs and is reported in
``STATUS`` at the end of that build. The unsorted and keep checks cover
every beat of the build, including the beats discarded after an overflow.

Primitive stream, ``in_``
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``in_valid``
     - in
     - 1
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - the beat is taken in a cycle with both ``in_valid`` and ``in_ready``
   * - ``in_data``
     - in
     - 512
     - two primitive records, the first in bits 255:0
   * - ``in_keep``
     - in
     - 2
     - ``11`` both records, ``01`` the low record only, ``00`` none
   * - ``in_last``
     - in
     - 1
     - last beat of the build

A beat with ``in_keep = 00`` carries no record. It ends the build when
``in_last`` is set, which is how an empty build is given, and is otherwise
ignored. The input is held off (``in_ready`` low)

* while the main clock domain is in reset,
* from the end of a main reset until a copy of the settings has
  been taken from the ring domain (at most 10 ring clock cycles),
* from the moment the main side sees ``ring_rst_n`` low until a copy has
  been taken after it rises (at most 10 ring clock cycles), before the
  first beat of a build only,
* after a beat with ``in_last`` until the same build's ``out_last`` beat
  has been sent, so that builds never overlap, and
* while no enabled lane is free or the load bus has no credit.

The next build's first beat can be taken two cycles after the ``out_last``
beat of the build before it. ``in_ready`` is a register output gated by the
synchronised main reset, and a beat offered while it is low waits.
``in_valid`` may fall without a transfer.

Node stream, ``out_``
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``out_valid``
     - out
     - 1
     - a beat is offered. It is held with its data until taken
   * - ``out_ready``
     - in
     - 1
     - the beat is taken in a cycle with both set
   * - ``out_data``
     - out
     - 512
     - two node records, the first in bits 255:0
   * - ``out_keep``
     - out
     - 2
     - ``11``, ``01`` or ``00`` (no record, on a last beat only)
   * - ``out_index``
     - out
     - 64
     - global index of each record, the first in bits 31:0
   * - ``out_last``
     - out
     - 1
     - last beat of the build
   * - ``out_root``
     - out
     - 32
     - the build's root link on the ``out_last`` beat, zero on other beats

Every node of a build is sent once. The input waits for the output, so a
consumer must take ``out_`` beats without waiting for the build's
``in_last``. The order of the chunk nodes is free, both across lanes and
within one lane, so a consumer places each record by ``out_index``. All
upper-tree nodes come after all chunk nodes, in index order. Every build
ends with exactly one beat with ``out_last``, which may carry records or, when
none is left, ``out_keep = 00``. Fields of an unused record half are zero.
``out_ready`` reaches no output in the same cycle. With ``out_ready`` held
high a beat is sent in every cycle in which one is ready.

Configuration ring, ``ring_``
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous assertion
   * - ``ring_in``
     - in
     - 8
     - byte shifted in at the far end of the chain
   * - ``ring_out``
     - out
     - 8
     - byte 0 of the chain, to the next builder's ``ring_in``
   * - ``ring_shift``
     - in
     - 1
     - shift the chain by one byte towards ``ring_out``
   * - ``ring_capture``
     - in
     - 1
     - load the chain from the settings and status
   * - ``ring_update``
     - in
     - 1
     - copy chain bytes 0 and 1 into the settings

The figures in ring clock cycles hold at the rated clocks. Either clock may
run slower, with ``ring_clk`` slower than ``clk``.

The chain holds 12 bytes. Every action is taken on a rising edge of
``ring_clk``. A shift moves byte ``b + 1`` into byte ``b`` and ``ring_in``
into byte 11. A capture loads all 12 bytes, and wins over a shift in the same
cycle. An update copies the chain as it stands before that edge. While the
ring domain is in reset the strobes are ignored, the chain reads zero and the
settings take their reset values.

.. list-table:: Ring registers
   :header-rows: 1

   * - Byte
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ``CONTROL``
     - read-write
     - ``0x3F``
     - bits 5:0 enable lanes 0 to 5. Bits 7:6 read zero. A value with no
       lane enabled is taken as all lanes enabled, and reads back as
       written
   * - 1
     - ``MAX_CHUNK``
     - read-write
     - ``0xFF``
     - maximum chunk size minus one (1 to 256 records)
   * - 2
     - ``STATUS``
     - read-only
     - ``0x00``
     - bit 0 overflow, bit 1 unsorted, bit 2 keep, bit 7 set once a build
       has ended since the main reset. Bits 6:3 read zero
   * - 3, 4
     - ``CHUNKS``
     - read-only
     - 0
     - chunks of the last build, at most 256, low byte first
   * - 5 to 7
     - ``PRIMS``
     - read-only
     - 0
     - primitives of the last build that are leaves of its tree, low byte
       first
   * - 8 to 11
     - ``ROOT``
     - read-only
     - 0
     - root link of the last build, low byte first

Bits above a value's width read zero (bits 15:9 of ``CHUNKS`` and 23:17 of
``PRIMS``).

Settings take effect at the start of the next build. The main side keeps
taking copies of the settings from the ring domain by a request and
acknowledge handshake, and a build uses the last copy taken before its first
beat, with or without records. A build whose first beat comes less than 10
ring clock cycles after an update may use either the old or the new
settings. Status is written when the ``out_last`` beat of each build is
taken and reaches the ring domain by the same handshake, at most 10 ring
clock cycles later. A capture in the ring clock cycle in which new status
arrives loads the status as it stood before that edge.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a synchroniser in their own domain, so the logic leaves reset two clock
cycles after the pin rises. Each clock must run while its reset is asserted,
because the logic behind the synchroniser resets synchronously.
``ring_clk`` may stop outside its reset. Builds then use the last copy of
the settings, and after a main reset the input is held off until
``ring_clk`` runs again.

A main reset alone clears every build in flight, every lane and the status,
and leaves the ring domain's settings as they are. ``in_ready`` and
``out_valid`` are low during the reset. After it, the main side takes a copy
of the settings that the ring domain loads after ``rst_n`` rises, before it
accepts the first beat, and sends its cleared status to the ring domain.
``STATUS``, ``CHUNKS``, ``PRIMS`` and ``ROOT`` may hold the last build's
values for at most 10 ring clock cycles after the reset ends, and read zero
from then on.

A ring reset alone returns the settings, the chain and the ring domain's copy
of the status to their reset values. The next status copy, at most 10 ring
clock cycles after the reset ends, brings back the last build's status. A
build in progress runs on with the settings it started with. The main side
accepts the first beat of a new build only once it has taken a copy of the
settings after the ring reset ended, so a build starting after the ring
reset uses the reset values, whatever number of updates came before. The
main side sees ``ring_rst_n`` fall through a synchroniser, so a build whose
first beat is taken within one ``ring_clk`` cycle and five ``clk`` cycles
after ``ring_rst_n`` falls may use either the settings in force before the
reset or their reset values.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - shift the scan chains, and open every clock gate
   * - ``test_mode``
     - in
     - 1
     - take both resets straight from their pins
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - chain outputs. The flops are ``SDFHx1`` with an inverting output, so
       a chain may invert its data

``scan_en`` and ``test_mode`` are held low in functional operation.

Lane, ``bvh_lane``
------------------

The lane is placed six times. Its ports are registered on the lane side, and
all its logic runs on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - reset, asserted with the top's ``rst_n`` pin and released one cycle after the top's synchronised reset, from a register beside the lane
   * - ``ld_valid``
     - in
     - 1
     - a load beat for this lane
   * - ``ld_data``
     - in
     - 512
     - two primitive records
   * - ``ld_keep``
     - in
     - 2
     - ``11`` or ``01``
   * - ``ld_last``
     - in
     - 1
     - last beat of the chunk
   * - ``ld_credit``
     - out
     - 1
     - one beat of the load buffer is returned
   * - ``nd_valid``
     - out
     - 1
     - a record is offered
   * - ``nd_ready``
     - in
     - 1
     - the record is taken
   * - ``nd_data``
     - out
     - 256
     - a node record with local links, or a root report
   * - ``nd_index``
     - out
     - 8
     - local index of the node
   * - ``nd_parity``
     - out
     - 1
     - parity of the record's chunk
   * - ``nd_root``
     - out
     - 1
     - the record is the chunk's root report
   * - ``cfg_enable``
     - in
     - 1
     - the lane is enabled. When low the lane's clock is gated off
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains

Load bus
~~~~~~~~

The top sends the beats of one chunk at a time to a lane, each with
``ld_valid``, and marks the chunk's last beat with ``ld_last``. A beat holds
one or two consecutive records of the chunk (``ld_keep`` is ``01`` or
``11``). The top holds ``LOAD_CREDITS`` (8) credits for each lane and
spends one on every beat it sends. The lane takes every beat into its load
port and pulses ``ld_credit`` when the beat has moved on to the leaf banks,
except for a chunk's last beat, whose credit is returned only when the
chunk's root is complete. The lane never refuses a beat, so the credits only
bound the beats in flight on the bus. All credits home therefore
means that the lane holds no chunk that is still climbing.

The lane counts chunks from reset. The first chunk has parity 0, and each
later one the other parity.

The top holds ``cfg_enable`` high while the lane's ``rst_n`` is low, so that
the lane's synchronous reset is clocked. It changes ``cfg_enable`` only
while the lane holds no chunk, and raises it at least two cycles before the
first load beat reaches the lane.

Node stream
~~~~~~~~~~~

``nd_valid`` and ``nd_ready`` follow the usual valid and ready rule. A node
record (``nd_root`` low) carries local links: bit 31 set with the local leaf
position in bits 7:0, or bit 31 clear with the local node index in bits 7:0,
the other bits zero. A root report (``nd_root`` high) carries the root's box
in bits 191:0 and the root's local link in bits 223:192, with bits 255:224
and ``nd_index`` zero. It is the last record of its chunk on the stream,
sent after every node of that chunk.

A lane is free for a new chunk when every credit has come home and the top
has passed the root report of every chunk but the lane's current one through
its rebase stage. A lane therefore holds at most two chunks, one climbing and
one emitting, told apart by parity.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two climbers on one leaf or node bank in one cycle
     - one is granted, by a priority that rotates among the climbers. The
       other requests again next cycle
   * - loader and climber on one leaf bank
     - the loader is granted
   * - emitter and climber on one node bank
     - the emitter is granted
   * - two climbers arriving at one node
     - the climber granted first is the first arrival and ends its journey.
       The second merges the boxes and climbs on. The resulting node is the
       same either way
   * - a climber of the new chunk at a node still complete from the old one
     - the climber waits without requesting the bank until the node has been
       emitted
   * - records of several lanes at the top
     - the order is free. Records of one lane keep their order
   * - the first beat of a build and a settings update
     - the build uses either the old or the new settings
   * - the first beat of a build and ``ring_rst_n`` falling
     - within one ``ring_clk`` cycle and five ``clk`` cycles after the fall
       the build uses either the old settings or their reset values. A
       later first beat waits for a copy taken after the release
   * - a ring capture and new status in one ring clock cycle
     - the capture loads the status as it stood before that edge
   * - root reports of several lanes at the centre in one cycle
     - one is taken and the others wait. The order is free, since each is
       written to the root memory at its own sequence number
   * - a root report and an upper-tree read on the root memory
     - the root report is written first
   * - an upper-tree climb from the root of chunk ``k`` before ``β(k)`` is
       known
     - the climb waits until ``β(k)`` has been formed, or until chunk ``k``
       is known to be the build's last
   * - a beat after ``in_last`` and the same build's ``out_last``
     - the beat waits for ``out_last``
