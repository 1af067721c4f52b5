Specification
=============

The Saaremaa builder turns a stream of primitives sorted by Morton key into
the bounding-volume hierarchy that the ray-tracing units traverse. There is
one builder in every processing cluster and eight in a GPU. Each sits beside
its cluster's L1 cache, takes the primitive stream from the memory fabric
across the cluster and returns the tree's nodes on a stream of its own.

The tree is built by the agglomerative bottom-up LBVH method. The stream is
cut into chunks, one of six lanes builds each chunk into a treelet, and the
top joins the treelet roots into one tree. The design is implemented in
ASAP7 at 850 MHz as two levels: ``bvh_lane``, a hardened partition placed
six times, and ``bvh_builder``, the L-shaped top. The ports, registers,
record formats and the rules that fix the tree are given in the Interface
chapter. This chapter describes how the design meets them.

Function
--------

Records and links
~~~~~~~~~~~~~~~~~

Every record on the ports and in the memories is 256 bits wide. A primitive
carries a 30-bit key, a 32-bit index and a box of six FP32 values. A node
record carries the merged box and two 32-bit links. A link names either a
leaf, by its position in the build's primitive stream, or an internal node,
by its global index. Boxes are merged by six FP32 minimum and maximum
operations that order values by their sign-magnitude bit patterns, so the
merge is an unsigned integer compare on a transformed value and needs no
floating-point unit. The field layouts and the order of values, NaNs
included, are given in the Interface chapter.

Splits and the tie rule
~~~~~~~~~~~~~~~~~~~~~~~

A split is the length of the common prefix of two adjacent keys. Inside a
chunk the split ``δ(i)`` is formed between local leaves ``i`` and ``i+1``.
Between chunks the boundary split ``β(k)`` is formed from the last key of
chunk ``k`` and the first key of chunk ``k+1``. Equal keys are told apart by
appending an 8-bit tag to both keys before the prefix is counted. The tag is
the local position inside a chunk and the chunk's sequence number at a
boundary, so every split lies between 0 and 38 and fits in 6 bits. One
block, ``bvh_split_length``, forms every split in the design.

A subtree's parent is the node on the side with the larger split. When both
sides have the same split the left parent is taken. Inside a chunk of sorted
keys no tie can occur, because the local tags make every key distinct, and
equal splits on both sides of a subtree would need its first key to sort
above its last. In the upper tree ties remain possible even between unequal
keys, since a chunk covers a range of keys and its two boundary splits are
formed from different keys. The tie rule still gives a valid binary tree in
both cases, because it orders equal splits by position.

Node numbering
~~~~~~~~~~~~~~

A chunk of ``n`` leaves has ``n - 1`` internal nodes. Node ``i`` of a chunk
is the node whose children meet between local leaves ``i`` and ``i+1``. The
top adds each chunk's node base to its local node indices and its leaf base
to its local leaf positions. The upper tree's nodes are numbered after all
chunk nodes. A build of ``N`` primitives therefore gives ``N - 1`` nodes
numbered 0 to ``N - 2``. A build holds at most 65,536 leaves (256 chunks of
256), so every base and global index inside the design fits in 16 bits and
is widened with zeros at the ports. The primitive count needs 17 bits.

Chunks and the 256-chunk limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chunk starts at the first record of a build, at a record whose key bits
29:22 differ from those of the record before (a new treelet), and after a
chunk that has reached the maximum chunk size.
The maximum is set in ``MAX_CHUNK`` and is 256 after reset. Chunks are
numbered in arrival order, and the number is the chunk's sequence number.

A build holds at most 256 chunks, which is the depth of the root memory. The
number of primitives this allows depends on the scene, because the chunk
count is the number of treelets plus the extra cuts at the maximum size. The
distributor counts chunks. When a 257th chunk starts, it sets the overflow
flag, accepts and discards every record up to ``in_last``, and the build
ends with the null root link after the nodes of chunks 0 to 255 have been
sent.

Builds
~~~~~~

A build is every beat up to and including the one with ``in_last``. After
that beat the distributor holds ``in_ready`` low until the build's
``out_last`` beat has been taken, so two builds never share the lanes, the
root memory or the global numbering. Every build ends with exactly one beat
that carries ``out_last`` and the root link on ``out_root``. It carries no
record when none is left to send, which is always the case for an empty
build and a build of one primitive.

Top level, ``bvh_builder``
--------------------------

.. list-table:: Top-level units
   :header-rows: 1

   * - Unit
     - Function
   * - input port
     - registers ``in_*`` at the pins and holds a two-entry skid buffer
   * - distributor
     - cuts chunks, picks a lane, assigns sequence number and bases, forms
       boundary splits, counts chunks and primitives, checks the input
   * - load bus
     - 512-bit broadcast to the six lanes, registered at every lane tap,
       with credit flow control
   * - merge tree
     - merges the lane streams in pairs (lanes 0 and 1, 2 and 3, 4 and 5)
   * - rebase stages
     - one beside each lane, turning local links and indices into global
       ones
   * - centre node
     - takes root reports off to the upper-tree builder and packs node
       records two to a beat onto ``out_*``
   * - upper-tree builder
     - builds the tree over the chunk roots, using the root memory and the
       upper-node memory
   * - configuration ring
     - 12-byte daisy-chained register chain and settings on ``ring_clk``,
       with the crossings to ``clk``
   * - reset and test
     - one reset synchroniser per clock domain, the test-mode reset bypass
       and the scan ports

Input port
~~~~~~~~~~

Every ``in_`` signal is registered next to its pin. The two-entry skid
buffer behind the registers lets ``in_ready`` be a register output, because
a beat already on its way when ``in_ready`` falls has a place to go.
``in_ready`` is low while the main domain is in reset and in each of the
cases listed in the Interface chapter.

Distributor
~~~~~~~~~~~

The distributor keeps the latest beat in hand until the next record (or
``in_last``) shows whether that beat ends its chunk, because the load bus
marks a chunk's last beat with ``ld_last`` and has no empty beats. It
compares key bits 29:22 of each record with those of the record before it,
counts the records of the current chunk against ``MAX_CHUNK``, and compares
whole keys to set the unsorted flag. A beat whose two records belong to
different chunks is sent as two load beats in two cycles, and the input
stalls for one cycle. A chunk may start on the high record of an input beat.
Its first load beat then carries one record, and later beats carry two,
since two consecutive records always go to two different leaf banks.

At the first record of a chunk the distributor picks the lowest-numbered
lane that is enabled and free. It assigns the chunk its sequence number, its
leaf base and its node base, which form the chunk's base set, and sends them
with the chunk's first load beat. The lane's rebase stage keeps the base set
at the chunk's parity. The distributor also forms the boundary split
``β(k - 1)`` from the last key of the chunk before and the chunk's first key,
and sends it to the upper-tree builder. The choice of lane cannot be seen at
the ports, since the order of chunk nodes on ``out_`` is free.

A lane is free, and its older base set can be reused, only when both of
these hold:

* every load credit of the lane has come home, so its current chunk's root
  is complete, and
* the older chunk's last node and its root report have both passed the
  rebase stage.

The root report is the last record of its chunk on the lane's stream, and
the stream keeps each lane's order, so the second condition is met when the
rebase stage passes the report. A lane therefore holds at most two chunks,
one climbing and one emitting, and two base sets per lane are enough.
A lane that has emitted its last node but whose records still wait between
the lane and its rebase stage is not free.

The distributor counts chunks and the primitives that become leaves, sets
the overflow, unsorted and keep flags, and hands the chunk count, the
primitive count and the flags to the status registers at the end of the
build. The unsorted and keep checks cover every beat of the build,
including beats discarded after an overflow.

Load bus
~~~~~~~~

The load bus carries ``ld_data`` (512 bits), ``ld_keep``, ``ld_last`` and
one ``ld_valid`` per lane from the distributor to every lane tap. It has a
register at every tap and a register stage about every 300 µm on the way to
the north-west arm, so lanes 4 and 5 are three stages from the distributor.
The distributor holds ``LOAD_CREDITS`` (8) credits for each lane, one for
every beat it may have in flight to that lane. The lane returns a credit on
``ld_credit`` for every beat that leaves its load port, except for a chunk's
last beat, whose credit comes home only when the chunk's root is complete. The credits travel
back through the same number of register stages, so no ready signal crosses
the die combinationally.

Rebase stages
~~~~~~~~~~~~~

Each lane stream (``nd_*``) enters the top through the lane's rebase stage,
which holds the lane's two base sets and writes one when a chunk's first
load beat passes the lane's tap. The stage selects the base set by the
record's parity, adds the node base to the record's index and to every link
that names a node, and adds the leaf base to every link that names a leaf.
Root reports are rebased in the same way and leave with the chunk's sequence
number. When a root report leaves the stage, the stage tells the
distributor that the lane has released that chunk. Keeping the base sets
beside the lanes means that no base has to travel back with the records.

Merge tree
~~~~~~~~~~

Each rebased stream is merged with its neighbour's in a pair node: lanes 0 and
1 and lanes 2 and 3 in the spine, lanes 4 and 5 in the north-west strip. A
pair node passes one record a cycle into its own two-entry queue, and a pair
needs about 0.64 records a cycle at the throughput target. Every stage has a
skid buffer so that each ``ready`` is a register output. The wires between
lanes 4 and 5 and their rebase stages, pair node and load-bus stage have no
register on the way across the lane row (see Floorplan).

In each cycle one of the two inputs of a pair node holds the turn, which is
a register. Its ``ready`` is the queue's registered ``in_ready``, and the
other input's ``ready`` is low. The turn is chosen in the cycle before, so
neither ``ready`` depends on the other rebase stage's valid. The turn passes
to an input that waits while the other input has just sent a record or is
idle, and it stays when both inputs wait or neither does. Two busy inputs
therefore alternate, and one busy input alone sends a record every cycle. An
input that becomes valid while the idle one holds the turn waits one cycle.

Centre node
~~~~~~~~~~~

The centre node takes root reports off the three pair streams, at most one a
cycle, and passes them to the upper-tree builder. A stream whose root report
waits holds the records behind it, so each lane keeps its order. The centre
node packs up to two node records a cycle, in rotating priority among the
streams, into the output port. When only one record is ready it sends a
beat with ``out_keep`` = ``01`` rather than wait. After the last chunk node
has left, which the centre knows once it has taken the root report of every
chunk of the build, it passes the upper tree's nodes and then the last beat.

Each pair stream enters the centre node through a two-entry buffer of its
own, whose ``in_ready`` is a register. The picks therefore steer only the
buffers' registers and clock gates, and the path from a pair queue to the
centre starts and ends at a register. The buffer takes one record a cycle,
so it adds one cycle of latency and no loss of rate.

Output port
~~~~~~~~~~~

The output port is a two-entry buffer next to the ``out_`` pins. A beat from
the centre node is written into the entry that the write pointer names, and
the pins show the entry that the read pointer names. A transfer at the pins
(``out_valid`` and ``out_ready`` both high) clears that entry's valid flag
and toggles the read pointer. ``beat_ready`` towards the centre node is a
register, set while at least one entry will be free in the next cycle, so
the port sustains one beat a cycle with ``out_ready`` held high and takes
one more beat after ``out_ready`` falls. A beat reaches the pins in the
cycle after the centre node passes it.

``out_ready`` goes only into the port's control registers: the two valid
flags, the read pointer copies, ``beat_ready`` and the build-end flag. The
data, index, root, keep and last pins are each driven by one two-input mux
whose inputs are the two entries' registers and whose select is a copy of
the read pointer. ``out_valid`` is the OR of the two valid flags, gated by
the synchronised reset. The wide entry registers are clock gated by their
own empty flag, so an empty entry loads every cycle and no enable waits for
``beat_valid`` or ``out_ready``. The read pointer is held in ten equal
copies, one for each 64 bits of ``{out_root, out_index, out_data}``, and the
last copy also steers ``out_keep``, ``out_last`` and the valid flags.

Copied select registers
~~~~~~~~~~~~~~~~~~~~~~~

A valid, pointer or priority register that steers a wide mux is held in
equal copies, each of which steers one slice of 54 to 64 bits.
The copies are marked to be kept, because synthesis would otherwise merge
registers with the same next state. Every copy is reset with its original.

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Each copy steers
   * - read pointer of the output port
     - 10
     - the pin mux of 64 bits
   * - spare valid of the input port
     - 9
     - 58 bits of the main register's mux
   * - spare valid of each rebase stage's skid buffer
     - 5
     - 54 bits of the skid buffer's main mux
   * - turn register of each pair node
     - 5
     - 58 bits of the pair node's record mux
   * - spare valid of each pair queue and each centre buffer
     - 5
     - 58 bits of the main mux
   * - main valid of each centre buffer and of the upper builder's skid
       buffer
     - 5
     - the centre node's picks for 58 bits of each record mux
   * - rotating pointer of the centre node
     - 5
     - the centre node's picks for 58 bits of each record mux

The centre node repeats its pick logic once for each slice, fed by that
slice's copies of the head valid flags and of the rotating pointer and by
the root flag of each head. The original registers still drive the narrow
control (the pops, ``beat_valid``, ``beat_keep`` and the pointer's own
count). The main valids of the rebase stages and pair queues steer no wide
mux and have no copies. The upper builder's one-entry skid buffer never
fills its spare, because it takes a record only while its main register is
empty, so it has no spare register.

Upper-tree builder
~~~~~~~~~~~~~~~~~~

The upper-tree builder treats the chunk roots as the leaves of a tree and
climbs over them by the rule the lanes use, with the boundary splits in
place of ``δ``. The distributor sends it, in order of sequence number, the
start of each build, every boundary split as soon as it is formed, and at
the end the chunk count, the overflow flag and ``node_base(C)``. Split
``β(k)`` is kept in upper node ``k``'s word of the upper-node memory until
that node's second child arrives.

Each root report is written to the root memory at its sequence number, so
the roots stand in key order whatever order the lanes finish in. A root
memory entry holds the root's box, its global link and the chunk's left
boundary split ``β(k - 1)``, which the builder reads from the upper-node
memory before it takes the report. Flags in flops record which roots and
upper nodes have arrived in the current build, and are cleared at the start
of the next. Root reports have the first claim on the root memory, because a
waiting report would stall a pair stream.

Roots start their climbs in order of sequence number, and a root climbs only
once the split on its right is known or its chunk is known to be the build's
last. The split on the right of root ``k`` is ``β(k)``, so the climb waits
until the builder has been given more than ``k`` splits, or until the build
is closed with ``k`` as its last chunk. Without this rule a root that
arrives early (for example a one-primitive chunk followed by a long one)
would read a stale split left from the build before.

The builder runs one climb at a time on the same stages as a lane's climber.
Each upper node's first-arrival entry and complete node are kept in the
upper-node memory at the node's index, and no parity is needed because
builds never overlap. A link to another upper node is stored with bit 30 set
and the upper index in its low bits. No real link sets bit 30, because a
build holds at most 65,536 primitives. ``node_base(C)`` is added to such
links as they are read out for sending, because it is known only after the
build's last record. When the climb reaches the root of the upper tree, the
builder reads upper nodes 0 to ``C - 2`` in order and sends them to the
centre node, which marks the last of them, or an empty beat after them, with
``out_last``. After an overflow the builder sends no node and the root link
is the null link.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring domain holds the 12-byte chain, the settings (``CONTROL`` and
``MAX_CHUNK``) and its own copy of the status. The chain's byte 0 drives
``ring_out`` and byte 11 takes ``ring_in``, so the chain's flops are the
ring's port registers. The strobes act on the rising edge of ``ring_clk``
at which they are high. The register map and the chain's behaviour are given
in the Interface chapter. ``CONTROL`` reads back the value written, and the
rule that a value with no lane enabled enables every lane is applied to the
copy sent to the main side.

Settings and status cross by two independent four-phase request and
acknowledge handshakes, each control bit through a ``bvh_sync``. The main
side requests the settings over and over. The ring side answers each request
by loading a holding register with the settings and raising its
acknowledge, and the main side takes the held word when it sees the
acknowledge. The ring side requests the status in the same way, and the main
side answers from a holding register of its own. A holding register changes
only while its acknowledge is low and is read only while it is high, so a
captured word is always stable. Holding registers have no reset.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``clk``
     - ``ring_clk``
     - settings request
     - ``bvh_sync``, two stages
   * - ``ring_clk``
     - ``clk``
     - settings acknowledge
     - ``bvh_sync``, two stages
   * - ``ring_clk``
     - ``clk``
     - settings holding register (lane enables, maximum chunk size)
     - qualified by the synchronised acknowledge
   * - ``ring_clk``
     - ``clk``
     - status request
     - ``bvh_sync``, two stages
   * - ``clk``
     - ``ring_clk``
     - status acknowledge
     - ``bvh_sync``, two stages
   * - ``clk``
     - ``ring_clk``
     - status holding register (flags, build ended, chunks, primitives,
       root link)
     - qualified by the synchronised acknowledge
   * - ``ring_clk``
     - ``clk``
     - ring domain active
     - ``bvh_sync``, two stages

A copy takes about 10 ring clock cycles in either direction. A build uses
the last settings copy taken before its first beat, and the status written
at a build's ``out_last`` beat reaches the ring domain with the next status
copy. The crossings take part in the reset rules as follows.

* The main side's status acknowledge and holding register have no main
  reset. They only follow the ring side's request, so a main reset never
  changes the word while the ring side may be taking it, and the cleared
  status goes out with the next copy.
* The ring domain's active flag rises one ring clock cycle after its reset
  ends, and before any acknowledge that follows, so the main side always
  sees the ring domain leave reset before it sees a new acknowledge.
* New builds are held off from when the main side sees the ring domain
  inactive until it has taken a copy of the settings after the release. A
  copy taken while the ring domain is seen inactive does not count.
* The ring domain's active flag falls at the first ``ring_clk`` edge of the
  reset and reaches ``in_ready`` through the synchroniser and two registers.
  A build whose first beat is taken within one ``ring_clk`` cycle and five
  ``clk`` cycles after ``ring_rst_n`` falls may therefore use either the
  settings in force before the reset or their reset values.

This makes a build's settings independent of how many updates came before a
reset of either domain.

Reset synchronisers
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` are each synchronised in their own domain by a
``bvh_reset_sync``, two flops that assert at once and release on the second
clock edge after the pin rises. In test mode the synchroniser passes the pin
straight through, so the scan tester controls the reset. These and the six
lane reset registers are the only flops with an asynchronous reset, and none
of them is on a scan chain. Everything else is reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. The main reset reaches each
lane's ``rst_n`` from the top's synchroniser through one register beside the
lane, which the ``rst_n`` pin clears directly (see Resets). Its release may be retimed by
further register stages along the load-bus path, since no load beat is sent
before the first settings copy has been taken, which takes far longer.

Lane, ``bvh_lane``
------------------

The lane builds one chunk at a time into a treelet and emits its nodes.
All its logic runs on ``clk``, and its ports are registered on the lane
side.

.. list-table:: Lane units
   :header-rows: 1

   * - Unit
     - Function
   * - load port
     - registers ``ld_*`` at the lane edge and returns the beats' credits
   * - loader
     - forms the splits and writes the leaf entries
   * - climbers
     - ``NUM_CLIMBERS`` identical climbers, each taking the next loaded
       leaf and climbing to the chunk's root
   * - bank arbiter and crossbar
     - connects loader, climbers and emitter to the four leaf banks and
       four node banks, one access per bank a cycle
   * - node state
     - two state bits and a parity bit per node, in flops
   * - emitter
     - sends complete nodes and the root report on ``nd_*``

Load port and loader
~~~~~~~~~~~~~~~~~~~~

The load port registers every beat. The loader always wins its leaf banks
and never stalls, so every beat leaves the port register in the next cycle,
and its credit returns two cycles after ``ld_valid``, except that the credit
of a chunk's last beat waits for the root. The lane therefore needs no beat
buffer, and the eight credits cover the round trip of the load bus to the
farthest lane. It
keeps the chunk's latest record until the next one arrives and forms two
splits a beat with ``bvh_split_length``, using the local positions as tags.
Leaf ``i`` is written to leaf bank ``i mod 4`` at address ``i div 4`` once
leaf ``i + 1`` or the chunk's end is known, so every leaf entry holds both its
splits. The loader has first claim on the leaf banks, and the two leaves of a
beat always go to two different banks. The leaf banks hold one chunk at a
time. A new chunk is loaded only once the older chunk's root is complete, and
by then every leaf of the older chunk has been read.

A leaf entry holds the primitive's box (192 bits) and index (32 bits), the
splits below and above the leaf (``δ(i - 1)`` and ``δ(i)``, 6 bits each) and
a flag that marks the chunk's last leaf. The bit positions are set in the
lane's package.

Climbers
~~~~~~~~

The lane has ``NUM_CLIMBERS`` climbers, set in ``bvh_pkg``. Three are
planned, and two to four are accepted after trial synthesis. The lane keeps
three, because two lose about 18% of the sustained throughput (see
Throughput). A free climber takes the next loaded leaf, reads its entry and
starts a journey with the range ``[i, i]``.

A climber holding the range ``[l, r]`` with the splits ``δ(l - 1)`` and
``δ(r)`` picks its parent as given in the Interface chapter. The parent is
node ``r``, with the climber as its left child, or node ``l - 1``, with the
climber as its right child. Each step then runs these stages.

.. list-table:: Climber step
   :header-rows: 1

   * - Cycle
     - Action
   * - 1
     - Request the parent's node bank. On the grant, test and set the
       parent's state. A first arrival writes its subtree (box, own link,
       range and the splits at both bounds), and its journey ends. A second
       arrival reads the entry
   * - 2
     - The read data pass the read crossbar into the climber's register
   * - 3
     - Merge the two boxes, form the complete node, the new range with its
       two splits, and the next parent
   * - 4
     - Write the complete node back, and mark it complete when the write is
       granted
   * - 5
     - Request the next parent's bank. This overlaps cycle 4 when the two
       banks differ

A second arrival at ``[0, n - 1]`` completes the chunk's root. The climber
hands the root's box and link to the emitter and the lane returns the
credit of the chunk's last beat. For a chunk of one primitive the climber
that takes leaf 0 finds ``l = 0`` and ``r = n - 1`` at once and reports the
leaf as the root.

A node entry holds a subtree as a climber holds it, so the same word is
written for a first arrival and for a complete node. It holds the box (192
bits), the left, right and own links (9 bits each, with bit 8 set for a
leaf), the first and last leaf of the range (8 bits each), the splits at
both bounds and the last-leaf flag. Node ``i`` is stored in node bank
``i mod 4`` at address ``i div 4``.

Bank arbiter and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank takes one access a cycle. The loader is first on the leaf banks
and the emitter first on the node banks. Climbers share what is left in a
priority that rotates among them, and a climber that loses asks again next
cycle. The read crossbar takes each bank's read data, which appear one cycle
after the access, to the climber that made the access, and a climber
registers them before the merge. The write crossbar takes the loader's or a
climber's word to the granted bank. Read data of a bank that was not enabled
are never used.

Node state
~~~~~~~~~~

Every node has two state bits and the parity of the chunk that last wrote
it, all in flops. The state bits tell a free node, a stored first arrival, a
complete node and the complete root of a chunk apart. The test and set is
made in the cycle the climber is granted the node's bank, so the grant
orders two arrivals at one node, and the SRAM access (write for a first
arrival, read for a second) is chosen from the state in that cycle. Before
it requests, a climber reads the state flops. A node that is still complete
from the older chunk is not requested until the emitter has freed it, so a
waiting climber never holds a bank that the emitter needs. No first-arrival
entry carries over from one chunk to the next, because a chunk's root is
complete only when every node of the chunk is complete.

Emitter
~~~~~~~

The emitter picks complete nodes from the state flops, reads each from its
bank with first priority, sends it on ``nd_*`` with its local index and its
chunk's parity, and sets its state to free. It counts the nodes sent for
each parity. When all ``n - 1`` nodes of a chunk have been sent and its
root is complete, it sends the root report, which is therefore the chunk's
last record on the stream. The emitter uses about 8% of the node banks'
cycles at the throughput target.

Memories
--------

Every SRAM is instantiated through a wrapper, ``bvh_sram_64x256`` in the
lane and ``bvh_sram_256x256`` at the top. Read data appear one cycle after
the access, registered in the macro, and a write returns the old word.

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Count
     - Use
   * - lane
     - ``fakeram7_64x256`` (33.25 × 46.8 µm)
     - 8
     - four leaf banks and four node banks, 256 entries over four banks each
   * - top
     - ``fakeram7_256x256`` (33.25 × 84 µm)
     - 2
     - root memory, indexed by sequence number, and upper-node memory

The builder holds 50 macros, 48 in the lanes and 2 at the top.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - ``func``
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - ``func``
   * - ``clk`` and ``ring_clk``
     - same ports
     - 10.0 ns each (scan shift)
     - ``shift``

The lane has ``clk`` alone. Clock uncertainty is 35 ps for setup and 8 ps
for hold in both modes. Timing is signed off at SS (0.63 V, 100 °C) with
maximum RC and at FF with minimum RC, with 5% OCV on cells and wires. The
SRAM macros have a single typical view, so their arcs take a 10% derate
instead. The two clocks are asynchronous in ``func``, and every path between
them is a crossing from the table above, bounded by a datapath-only maximum
delay of one ``clk`` period. The holding registers are stable for at least
two cycles of the receiving clock when they are captured, so that bound
keeps the crossings well inside their margin.

In ``func`` mode ``scan_en`` and ``test_mode`` are held low by case
analysis, and in ``shift`` mode both are held high. The top registers next
to each lane are clocked at the lane's internal insertion delay, which the
lane's timing views give, so that both sides of a lane port see the same
clock arrival.

Resets
------

A main reset alone clears every build in flight, every lane, the base sets,
the upper-tree builder's arrival flags and the status, and leaves the ring
domain's settings as they are. ``in_ready`` and ``out_valid`` are low during
it. Afterwards the main side takes a fresh copy of the settings before it
accepts the first beat, and the cleared status reaches the ring domain with
the next status copy.

A ring reset alone returns the settings, the chain and the ring domain's
copy of the status to their reset values and ignores the strobes. A build
in progress runs on with the settings it started with, and the next build
starts only after the main side has taken a copy after the release.

During a main reset every lane's ``cfg_enable`` is high, so each lane's
clock runs and its synchronous reset takes effect. When both domains are
reset, the first build waits for a copy taken after both releases. The
clocks must run while their resets are asserted.

Each lane takes ``rst_n`` from a register of its own placed beside it. The
``rst_n`` pin clears the register at once, so the lanes enter reset with the
rest of the main domain, also at power-up before the first clock edge. The
register then takes the synchronised reset, so the lanes leave reset one
``clk`` cycle after the rest of the main domain, and the synchronised reset
no longer has to cross the top and the farthest lane's own reset fan-out in
one cycle. The lag is safe because the
top holds ``nd_ready`` and the load-bus valids low and its credit counts in
reset in the lanes' extra cycle at the start, and the lanes' outputs are at
their reset values in the top's first cycle after the release.

Scan and clock gating
---------------------

Scan is mux-D with ``SDFHx1`` flops, inserted by the project's own
placement-database script. The flop has only an inverting output, so a chain
inverts its data at every flop it passes unless the script adds an inverter.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - lane
     - four (``scan_in[3:0]``, ``scan_out[3:0]``)
     - ``clk``
   * - top
     - eight (``scan_in[7:0]``), each through three lane chains and part of
       the top's own ``clk`` flops
     - ``clk``
   * - top
     - one (``scan_in[8]``), the ring domain's flops
     - ``ring_clk``

The 24 lane chains make up the eight top chains three at a time. No chain
mixes clocks or ends on a synchroniser's first stage.

Every clock gate is a ``bvh_clock_gate``, an ``ICGx1`` cell whose SE input
is driven by ``scan_en``, so every gate is open during shift. Each lane has
a gate on its whole clock under ``cfg_enable``. The top changes
``cfg_enable`` only when the lane holds no chunk, which is always the case
at a build's start, and it rises at least two cycles before the first load
beat reaches the lane. A register group behind a functional clock gate that
needs a reset value has its gate open while its reset is asserted.

Floorplan
---------

The die's bounding box is W × H with W = 1.5 H. The cluster's L1 cache takes
the notch, the north-east quarter (W/2 × H/2), so the builder is an L whose
long arm is the south half. The lanes are rectangles of one size.

::

   H   +-------------+-------------+
       |  L4     L5  |             |
       |  NW strip   |    notch    |
   H/2 +----+----+---+-+----+------+
       | L0 | L1 | L2  | L3 | SRAM |
       |    |    |     |    | upper|
       +----+----+-----+----+------+
   0   | spine: distributor, load bus, merge nodes |
       +-------------------------------------------+
       0   in_, out_ and clk pins at the centre of the south edge   W

Lanes 0 to 3 and the top's SRAM column stand in a row over the spine, with
channels of at most 12 µm between lanes. The spine holds the input port, the
distributor, the load bus, the pair nodes of lanes 0 to 3 and the centre
node. Lanes 4 and 5 stand in the north-west arm over a strip. Their
load-bus stage, rebase stages and pair node stand where placement puts them,
mostly in the spine. Moved into the strip after placement, they left 2,457
nets across the lane row, and global route overflowed.

Every wire between the spine and the strip or lanes 4 and 5 crosses the lane
row as a run up a channel: the margin west of lane 0 or the channel east of
lane 0 or lane 1. A run is a driver in the spine's top rows, two repeaters at
even steps in the channel and a receiver in the strip's bottom rows, all at
the channel's x. The run's own nets are kept out of timing repair, so that
no repair buffer is placed over a lane and legalised to its edge. M7 over
lanes 0 and 1, which the lanes leave free, cannot be used. The global
router gives it no capacity there, because the lane's abstract blocks M1 to
M6 under it.

The two ``fakeram7_256x256`` stand upright in a column at the east end of
the lane row, with the upper-tree builder beside them, so the spine keeps
its height. Turned by 90° their M4 pins would lie side by side along a
horizontal edge, where the V4 cuts at 0.048 µm pitch break the 0.034 µm cut
spacing. The upper builder's traffic is small and runs along the spine to
the centre node.

In the lane the eight SRAMs stand in two columns of four. The leaf banks are
at the west edge, mirrored so that their pins face east, and the node banks
at the east edge facing west, with the logic between them. Every SRAM pin is
on the left edge on M4 and needs hold buffers, so each column keeps a
channel for them.

Pins
~~~~

The ``in_``, ``out_``, ``clk`` and ``rst_n`` pins are at the centre of the
south edge of the long arm, on M5. The ring pins, ``ring_rst_n`` and the
test pins (``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``) are on
the west edge, on M4. Every lane has its pins on its south edge on M5, facing the
spine or the strip. A lane has about 800 signal pins and its 170 µm edge
has about 3,500 M5 tracks, so one pin on every fourth track fits.

Lane placement grid and mirroring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane origin lies on a 1.728 µm grid in x and an 8.64 µm grid in y.
1.728 µm is the least common multiple of the site width (0.054 µm) and the
M5 and M7 pitches (0.048 and 0.064 µm). 8.64 µm is that of the row height
(0.27 µm) and the M4 and M6 pitches (0.048 and 0.064 µm). A lane placed on
this grid unmirrored has its pins and straps on the top's tracks.

A mirror reflects the tracks' offsets. A mirrored placement is therefore
allowed only where the lane's width (or height) puts the reflected pins and
straps on the top's tracks. For M5 tracks at 0.012 + 0.048k µm the width
must be 0.024 µm modulo 0.048 µm, and a width on the 1.728 µm grid would put
every pin 24 nm off a track. The first cut places all six lanes unmirrored,
since all face south. The CI floorplan check compares every lane pin and
strap with the top's tracks at all six placements.

First-cut sizes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size (estimate)
     - Basis
   * - lane
     - about 170 × 200 µm
     - area at 53% utilisation (see Budgets), height for a column of four
       64 × 256 SRAMs (187.2 µm) with its halo
   * - spine
     - about 60 µm high
     - about 2,200 horizontal M4 and M6 tracks, of which about 1,100 carry
       the busiest cut's buses (load bus west, two pair streams east)
   * - SRAM column
     - about 50 µm wide
     - one 33.25 µm macro with its pin channel, two macros stacked (168 µm)
   * - W
     - about 800 µm
     - four lanes, three channels, the SRAM column and margins
   * - H
     - about 533 µm
     - W / 1.5. The south half holds spine and lane row (260 µm)

The north-west arm is W/2 wide, about 400 µm, which holds lanes 4 and 5 and
their channel (352 µm), and its strip is about 66 µm high. The three
channels that lead into the strip are 10.4 µm wide, with about 660 vertical
tracks each on M3, M5 and M7 together, and carry some 250 runs each. The
project's own scripts measure utilisation, channel widths and pin sides.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
   * - lane
     - M1 and M2 rails, M5 vertical and M6 horizontal straps taking at most
       about 15% of those layers' tracks so that the crossbar keeps its
       tracks, supply pins on M6
   * - top
     - M1, M2, M5 and M6 over its own rows, M7 vertical straps everywhere,
       joined to the lanes' M6 pins, M8 horizontal and M9 vertical meshes,
       bumps on M9

Bumps stand on a 50 µm grid offset 25 µm from the bounding box's south-west
corner, wherever a bump's pad lies wholly over the builder, and none over
the notch. VDD and VSS alternate in a checkerboard, so each rail's bumps are
about 71 µm apart and each serves about 5,000 µm². About 120 bumps fall on
the first-cut outline (an estimate until the pad size and outline are
final). Each bump feeds several straps of its rail under its pad, and these
points are the grid's only sources at sign-off.

The lanes beside the notch (L2, L3 and L5) have bumps on one side only and
draw part of their current through the mesh from bumps they do not sit
under. Where the notch's west edge falls between bump columns, lane 5 loses
the column whose pads would cross it, and lane 5 is expected to show the
worst drop. The M8 and M9 meshes are sized for the lanes' density of about
1.35 W/mm², not for the builder's average. At that density a bump carries
about 11 mA at the peak workload (estimate).

Budgets
-------

Counts, sizes, delays and powers in this section are estimates until the
synthesis, placement and sign-off runs measure them. The limits they are
held to are not.

Cells
~~~~~

.. list-table:: Lane cells, three climbers (estimate)
   :header-rows: 1

   * - Unit
     - Cells
   * - load port and loader
     - 2,500
   * - climbers
     - 3 × 2,500
   * - bank arbiter and crossbar
     - 8,500
   * - node state and emitter
     - 3,500
   * - scan and clock gating
     - 1,500
   * - total before timing repair
     - about 23,500

The first synthesis with three climbers gave 38,937 lane cells, eight SRAMs
included, with the read crossbar alone at 13,400 cells and the node state at
7,100. Two climbers gave 30,212 cells and four 49,062, so no count within 2
to 4 comes near the estimate of 25,000. The lane keeps three, because two
climbers sustain only 1.377 primitives per cycle on the workload against
1.689 with three, and four gain no more than 1.717 for about 10,000 cells
more a lane. The count stays inside the planned ceiling of 50,000 cells.

.. list-table:: Top cells (estimate)
   :header-rows: 1

   * - Unit
     - Cells
   * - input port and skid buffer
     - 1,600
   * - distributor
     - 1,500
   * - load-bus stages
     - 3,500
   * - lane taps of the node streams
     - 1,600
   * - merge tree, north-west return stages and rebase
     - 3,300
   * - centre node and output
     - 1,800
   * - upper-tree builder
     - 2,000
   * - configuration ring, resets, scan and clock gating
     - 1,100
   * - total
     - about 16,000

The first synthesis of the top gave 37,619 cells, the upper-tree builder
about 9,600 of them, against this estimate of 16,000 and the ceiling of
30,000. Synthesis may hold 1.5 times the ceiling, so the count passes the
size bar, but the estimate is not met. With the output port, merge centre
and lane resets as changed after freeze, synthesis gives 43,354 cells.

The back end adds about 25,000 cells more. At global route on the planned
clock tree (build/bvh_builder) the top's 68,297 standard cells are these.

.. list-table:: Top cells at global route (build/bvh_builder)
   :header-rows: 1

   * - Class
     - Cells
   * - flops
     - 14,885
   * - combinational logic
     - 28,286
   * - clock gates, their copies, and clock-tree and delay buffers
     - 1,151
   * - runs across the lane row (drivers, repeaters, receivers)
     - 2,966
   * - timing and electrical repair buffers and clones
     - 12,580
   * - hold buffers
     - 4,720
   * - hold buffers on scan paths
     - 1,999
   * - other buffers on scan paths
     - 1,627
   * - tie cells
     - 83

The top is therefore planned at about 43,000 cells after synthesis and
about 68,000 at global route, with 23,086 tap and end cells besides. None
of its function is removed to come nearer the first estimate.

Area
~~~~

Utilisation counts the macros with the cells. A lane holds 8 × 1,556 µm² =
12,450 µm² of SRAM and, as synthesised, about 4,600 µm² of cells with its
scan flops. At 53% utilisation that needs about 32,200 µm², which a
160.704 × 207.36 µm lane gives, the height set by a column of four SRAMs
and its halo. Six lanes take about 0.20 mm² of the builder's 0.34 mm².

Timing
~~~~~~

The main clock period of 1,176 ps leaves 1,141 ps after the 35 ps setup
uncertainty. The 5% OCV takes about 55 ps and a flop's setup about 35 ps,
which leaves about 1,050 ps for clock-to-output and logic in every stage. An
SRAM read is 218 ps from clock to output, 240 ps with the 10% derate, plus
the read crossbar, and is registered before the merge. The merge compares
FP32 values as integers in one cycle. Placed timing at SS, with scan, clock
gates, OCV and uncertainty, must be within 5% of the period (59 ps) before
routing starts.

.. list-table:: Port budgets (``func``)
   :header-rows: 1

   * - Ports
     - Outside the block
     - Left inside, after setup uncertainty
   * - ``in_*``
     - 590 ps
     - 551 ps from pin to register
   * - ``out_*``
     - 530 ps
     - 611 ps from register to pin
   * - ``ring_*``
     - 2,000 ps
     - 2,965 ps
   * - lane ports
     - half the period, 588 ps
     - 553 ps

The budgets are counted from the mean clock arrival at the port registers,
and every stream port is registered next to its pin. The ``out_`` outputs
pass one two-input mux after their registers, inside the 611 ps. In
``shift`` mode every port has 3.0 ns outside the block. Ports are driven by
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, so RVT must stay among the
threshold flavours used. At most 32% of the cells of each level may be SLVT.

Lane ports are registered on both sides of the boundary, and each side has
half the period. The load bus has a register stage about every 300 µm,
because a 512-bit stage has to drive a repeated wire of that length and fan
out to the next register within one period at SS (estimate, to be confirmed
by placed timing). The farthest lane is about 800 µm of wire from the
distributor, so lanes 4 and 5 are three stages away.

IR drop and power
~~~~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times the peak workload's power. Drop is
proportional to current, so the limit is 2.4% at the peak workload's own
power, which is the figure sign-off measures. It is shared between the
levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak power
     - At 0.63 V
     - Fed from
   * - lane
     - 0.4%
     - 2.5 mV
     - its M6 pins
   * - top
     - 2.0%
     - 12.6 mV
     - the bumps, to the lanes' pins and the top's cells

Each ``fakeram7_64x256`` counts 2.0 mW and each ``fakeram7_256x256``
3.0 mW, 102 mW in all (estimates). Sign-off adds ``macro_mw`` to what the
SRAM's Liberty already gives, so ``macro_mw`` is set to the difference at
the workload, and where the Liberty alone gives more, its figure stands.
Power is measured over the workload's steady window, from the input beat
at one tenth of the first build to the beat at nine tenths, which the
workload run prints as ``FIGURE steady_start_ns`` and
``FIGURE steady_end_ns``. A whole-run average would include the start and
the drain and fall below the peak. The first estimate for the whole builder
is 200 to 300 mW, about 1 W/mm² on average, with the lanes at about
1.35 W/mm².

Throughput
~~~~~~~~~~

The target is 1.8 primitives a cycle on 128-primitive treelets, sustained
over builds offered back to back. The workload run of the testbench offers
a build of 6,144 primitives in 128-primitive treelets with random boxes
three times in a row. ``in_valid`` is high in every cycle from the first
beat on, each build's first beat is offered in the cycle after the previous
build's ``in_last`` beat is taken, and ``out_ready`` stays high. The run
prints ``FIGURE prims_per_cycle``, the primitives accepted over the three
builds divided by the cycles from the first accepted beat of the first build
to the ``out_last`` beat of the third, both included. Given the target
(``make throughput``), the run fails when the figure is below 1.8.
Sign-off runs it without the target, because a failing run would lose its
figures and with them the power window, and holds the figure to 1.8 as a
goal. The first build's input phase, with both streams full, is the power
workload.

.. list-table:: Budget for a 128-primitive chunk (estimate)
   :header-rows: 1

   * - Item
     - Cycles
   * - 128 journeys from a leaf to a first arrival, about 4 cycles each
     - 512
   * - 127 merge levels, 5 cycles each
     - 635
   * - work per chunk
     - 1,147 climber-cycles
   * - with three climbers
     - about 382
   * - per chunk in a lane, climbers starting while the chunk loads
     - about 400

Six lanes then accept 6 × 128 / 400 ≈ 1.9 primitives a cycle against the
target of 1.8. Two climbers give about 590 cycles a chunk and about 1.3. The
load bus needs 64 cycles a chunk, so it caps the rate near 2.0. Bank
conflicts, emitter cycles (about 8% of node-bank cycles) and lanes waiting
for input must together stay under 5% of a lane's time, which keeps about
1.82.

The credit loop to lanes 4 and 5 runs through three register stages each
way and takes about 9 to 10 cycles, more than the 8 credits, so loads to
those lanes run at about 0.8 to 0.9 beats a cycle (estimate). Six chunks
then keep the load bus busy for about 400 to 416 cycles against the lanes'
400, and the workload run shows whether that margin holds.

The builder misses the target on the sustained measure. The workload run of
the testbench gives 1.689 primitives a cycle with three climbers (18,432
primitives in 10,915 cycles), while each build's input phase alone, from its
first accepted beat to its ``in_last`` beat, runs at 1.930 (6,144 primitives
in 3,184 cycles). The difference is each build's tail. Builds never overlap,
because ``in_ready`` stays low from a build's ``in_last`` until its
``out_last`` has been sent, so the tail from ``in_last`` to ``out_last``
(453 to 455 cycles on this workload) takes no input. In about the first 290
cycles of it the lanes finish the climbs of their last chunks. The upper-tree
builder then builds the 47 upper nodes one climb at a time, which takes
about 165 cycles and grows with the chunk count. The next build's first
beat is taken 2 cycles after ``out_last``. At the input phase's rate, 1.8
needs a tail below about 230 cycles.

.. list-table:: Workload over three builds back to back, by climber count
   :header-rows: 1

   * - ``NUM_CLIMBERS``
     - Input phase, primitives a cycle
     - ``in_last`` to ``out_last``, cycles
     - Sustained, primitives a cycle
   * - 2
     - 1.588
     - 593
     - 1.377
   * - 3
     - 1.930
     - 453 to 455
     - 1.689
   * - 4
     - 1.960
     - 442
     - 1.717

The row for three climbers is the workload run of the testbench. The rows for
two and four are the same run in Verilator on a copy of the RTL with
``NUM_CLIMBERS`` changed in ``bvh_pkg``. No count within 2 to 4 reaches 1.8,
because a fourth climber shortens the lanes' part of the tail by about 10
cycles and leaves the upper tree's part as it is.
