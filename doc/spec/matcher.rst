Tag matcher
~~~~~~~~~~~

The matcher keeps two lists in block RAM.
The posted list holds receives that found no message, and the unexpected list holds messages that found no receive.
An arrival engine walks the posted list for one message header at a time, and a post engine walks the unexpected list for one receive at a time.
The two engines walk in parallel, and a single commit sequencer applies their decisions to the tables one operation at a time.
The order in which operations pass the commit sequencer is the commit order of the specification's Matcher interface, and results leave in that order.

Posted list
^^^^^^^^^^^

The posted list has ``POSTED_BANKS`` banks of 512 entries (8 in the compute image, 4 in the service image).
A new receive goes to the next bank in rotation that has a free entry, and the rotation pointer then moves past that bank.
A receive has one of four shapes, given by its wildcard flags as ``{any_source, any_tag}``: 0 exact, 1 any tag, 2 any source, 3 both.
Each bank keeps 256 bins per shape, and every bin is a circular singly linked list in age order.
The bin table stores only an occupied flag and the tail, because the tail's next pointer is the head.
Free entries are chained through their next pointers, behind a counter of entries never used since reset.

Unexpected list
^^^^^^^^^^^^^^^

The unexpected list has four banks of 512 entries in both images, 2,048 entries in all, and entry ``i`` of bank ``u`` is bounce slot ``512 u + i``.
Every entry is linked into four circular doubly linked rings, one per projection of its key: (context, source, tag), (context, source), (context, tag) and (context).
Projection ``k`` uses the same bins as receive shape ``k``, so a post walks exactly one ring per bank.
The bin table stores an occupied flag and the head, and the head's previous pointer is the tail.
Slots are handed out first from a counter that visits bank 0, 1, 2, 3, 0, ... (slot ``512 (c mod 4) + c / 4`` for count ``c``), and then from a FIFO of slots returned on ``slot_free``.
A slot stays allocated after ``POST_HIT`` until its ``slot_free`` arrives.

Hash
^^^^

The bin of a key depends only on the fields that its shape names.
With ``fold(x) = x[15:8] ^ x[7:0]`` and ``rotl(y, n)`` an 8-bit rotate left, the bins are:

.. list-table::
   :header-rows: 1

   * - Shape or projection
     - Bin (8 bits)
   * - 0 exact
     - ``fold(context_id) ^ rotl(fold(source), 3) ^ rotl(fold(tag), 5)``
   * - 1 any tag
     - ``fold(context_id) ^ rotl(fold(source), 3)``
   * - 2 any source
     - ``fold(context_id) ^ rotl(fold(tag), 5)``
   * - 3 both
     - ``fold(context_id)``

The bin table address is ``{shape, bin}``.
Two exact keys with the same context collide when, for example, their sources differ by 0x0101 and their tags are equal.

RAMs
^^^^

Every RAM is an inferred DP16KD with one read port and one write port on ``clk_engine``, and none has an output register.
Pointer fields sit in their own 9-bit lanes, so a single pointer is written with the block's byte enables and no read-modify-write.

.. list-table:: Posted bank (512 entries)
   :header-rows: 1

   * - RAM
     - Shape
     - Blocks
     - Contents
   * - key
     - 512 x 105
     - 3
     - ``next`` [8:0], ``context_id`` [24:9], ``source`` [40:25], ``tag`` [56:41], stamp [104:57]
   * - bin
     - 1024 x 10
     - 1
     - tail [8:0], occupied [9]

.. list-table:: Unexpected bank (512 entries)
   :header-rows: 1

   * - RAM
     - Shape
     - Blocks
     - Contents
   * - link
     - 512 x 36
     - 1
     - ``next[k]`` in lane ``k`` for projection ``k``
   * - body
     - 512 x 132
     - 4
     - ``prev[k]`` in lane ``k`` [35:0], ``context_id``, ``source``, ``tag`` [83:36], stamp [131:84]
   * - header
     - 512 x 17
     - 1
     - header bits 63:48 (``length`` and ``opcode``) [15:0], port [16]
   * - bin
     - 1024 x 10
     - 1
     - head [8:0], occupied [9]

The receive descriptors of all posted banks share one RAM of ``512 POSTED_BANKS`` x 72 addressed by ``{bank, entry}`` (16 blocks in the compute image, 8 in the service image), which keeps the wide descriptor out of the banks' read multiplexer.
The free-slot FIFO is 2,048 x 11 in two blocks.
The compute image therefore uses 8 x 4 + 16 + 4 x 7 + 2 = 78 blocks and the service image 4 x 4 + 8 + 4 x 7 + 2 = 54.
After reset the sequencer clears the 1,024 bin words of every bank in parallel, and the matcher takes no arrival or post until that sweep is over (1,024 cycles).

Stamps
^^^^^^

A 48-bit counter gives every entry its stamp when it is appended to either list, and it then counts up by one.
An engine notes the counter when its walk starts, and the walk ignores every entry whose stamp is at or above that value.
Because a bin is in age order and a walk starts at the head, the walk stops at the first entry whose key agrees, and that entry can be a candidate only if its stamp is older than the walk.
Each bank keeps the oldest of these entries whatever its age, and the age test is made once, on the oldest candidate of all banks.
That gives the same result as testing every entry, because when the oldest candidate is too young, every other candidate is younger still.

The counter has room for the two operations that may be in flight when the last one is taken.
No arrival or post is taken once the counter is above 0xFFFF_FFFF_FFFD, and ``stamp_exhausted`` is set at the same point and held until reset or a preset.
A re-walk of a waiting head passes the same gate as a new arrival, so it is refused as well, and a head that is still waiting then waits until reset or a preset.
Without that, a slot freed with the counter at 0xFFFF_FFFF_FFFF would start a re-walk that joins with that stamp and wraps the counter to 0.
``stamp_preset_valid`` is held until ``stamp_preset_ready``, which rises in the first cycle in which both engines and the sequencer are idle and the bin sweep has ended.
In that cycle ``stamp_preset`` is loaded into the counter and ``stamp_exhausted`` is cleared, and no operation is taken while the preset waits.
A preset below the stamp of a live entry hides that entry from every later walk, so a test must preset only while both lists are empty or to a value above every stamp in use.

Arrival pipeline
^^^^^^^^^^^^^^^^

An arrival is taken from the ports in round robin.
A waiting head whose re-walk is due goes before new arrivals, and when both heads are due the one that began waiting first goes first.
Every posted bank then walks the four bins of the header in shape order, all banks in parallel, and a bank step takes one cycle:

- read the bin word, and skip the bin if it is empty
- read the tail entry, whose next pointer is the head (this read is issued a cycle after the bin word arrives, from a register, to keep the bin RAM out of the key RAM's address path)
- read entries from the head, one per cycle, until the key agrees or the tail has been read

The next pointer read in one cycle addresses the read of the next cycle.
An entry is judged a cycle after its read, while the read of its successor is already under way, and that read is dropped when the entry ends the bin.
The key compare therefore works on registered data and stays out of the pointer loop, and a bin that holds entries costs two cycles more than its reads.
The candidate of each bank is the oldest of its bins' candidates.
The bank candidates are registered once more at the input of a registered tree of stamp comparisons, which then picks the oldest across the banks in ``log2(POSTED_BANKS)`` cycles.
The age test against the walk's start takes one more cycle, and the arrival then asks for the sequencer.
The input register gives the route from each bank a cycle of its own, because the banks are spread over the die.
A bank whose walk found no agreeing entry enters the tree with its valid flag low, whatever its stamp register still holds.
The tree passes a valid input over an invalid one, and the age test needs the root's valid flag, so a walk that finds nothing in any bank gives no candidate (and never entry 0 of bank 0, whose reset stamp is 0).

We count the arrival's cycles from the header being taken in cycle 0:

- The walk starts in cycle 1 with the read of the shape 0 bin word in every bank.
- A bin word read in cycle ``b`` that shows an empty bin hands over to the next bin read in cycle ``b + 1``.
- An occupied bin whose walk stops at its ``n``-th entry hands over in cycle ``b + 4 + n``. The cycles are the bin word, the tail read, the head read, ``n - 1`` further reads and the judgement of the last entry, which shares its cycle with the next bin read.
- After the shape 3 bin the walk is done (``d``) two cycles after its bin read if the bin is empty, and otherwise two cycles after its last judgement, once the candidate register has been loaded.
- The countdown of ``log2(POSTED_BANKS)`` cycles (``L``) covers the tree's input stage, its levels and the age test. The arrival asks for the sequencer in cycle ``d + 2 + L`` and, with the sequencer free, is granted in that cycle.
- The decision follows in the next cycle, and ``result_valid`` is high after the commit's own cycles, in cycle ``d + 12 + L`` for ``ARRIVAL_HIT``.

A commit that the sequencer granted just before the arrival asked delays the grant until the cycle after its result register is emptied. Behind a ``POST_HIT`` (21 cycles) that won the same cycle the arrival waits 23 cycles.

.. list-table:: Arrival cycles, compute image (``L`` = 3), from the header being taken to ``result_valid``
   :header-rows: 1

   * - Case
     - Derived
     - Measured
   * - four bins, the first holding the match at its head
     - 25
     - not measured
   * - four empty bins, ``ARRIVAL_UNEXPECTED``
     - 33
     - 33 (``worst_post_full_list``)
   * - one bank with 512 entries in its shape 0 bin, match at the tail
     - 536 (10.7 us)
     - 536 (``worst_arrival_one_bin``)
   * - 511 entries in the shape 0 bin of every bank, the match alone in the shape 3 bin
     - 540
     - 540 (``make rate-matcher``, one bin)
   * - 512 entries spread over the four bins of every bank, match at the tail of one
     - 546 (10.9 us)
     - 546 (``make rate-matcher``, four bins)
   * - the same behind a ``POST_HIT`` granted in the cycle the arrival asks
     - 569 (11.4 us)
     - not measured

The service image has ``L`` = 2, and every row is a cycle shorter.

Post pipeline
^^^^^^^^^^^^^

A post reads its bin in every unexpected bank, then walks that ring from the head until the key agrees or the tail has been read.
The walker chases the next pointers through the link RAM, one entry per cycle, and reads the body of each entry a cycle later, addressed from its own register.
The pointer loop therefore stays inside one block, while the four body blocks may be placed anywhere.
An entry is judged in the cycle after its body arrives, so a ring that holds entries costs three cycles more than its reads, one more than a posted bin.
The tail is taken from the head's previous pointer when the head's body arrives, a cycle before it is first needed.
If a commit in the bank claims it while a body read is due, the walker goes back to that entry and reads it again after the commit.
The oldest candidate across the four banks is picked in two cycles, and the age test takes a third.

The head is not registered between the bin read and the first link read.
It goes from the bin RAM output straight to the link RAM address, in the cycle after the walker's own bin read, and is loaded into the walker's current register in the same cycle for the head's body read.
The sequencer's reads reach the bin RAM only while it claims the bank, and the walker ignores the RAM output during a claim and reads its bin word again in the first cycle after it.
The head therefore always comes from the walker's own read, and the bin read costs one cycle with nothing added for the handover.

We count the post's cycles from the receive being taken in cycle 0.
The bin words are read in cycle 1, and the link reads of a ring's entries follow in cycles 2 to ``n + 1`` for a walk that stops at its ``n``-th entry.
That entry is judged in cycle ``n + 4``, and the walk is done in cycle ``n + 6``.
An empty ring ends the walk in cycle 3.
The post asks for the sequencer four cycles after its walk is done, so a ``POST_HIT`` sets ``result_valid`` in cycle ``n + 32`` and a ``POST_APPENDED`` behind empty rings in cycle 17.

The worst-case post matches the tail of a bank of 512 messages that share one ring, which takes 544 cycles on its own.
Two kinds of delay can add to it:

- An ``ARRIVAL_UNEXPECTED`` commit in the bank being walked holds that walker for 21 cycles, counting the body read that is repeated after the commit.
- The post's own request can find the sequencer busy with one commit of the arrival engine, which costs at most 22 cycles.

Slots freed during a long walk would let every waiting head and every later unexpected arrival commit into the walked bank, and each such commit adds 21 cycles without a bound.
An arrival that has found no receive, either in its walk or in its log, therefore holds its commit request while the post engine walks.
A commit granted in the very cycle in which a post is taken can still run during the first cycles of that walk, because ``post_ready`` is decided from the registered busy flag.
A post is therefore stalled by at most one ``ARRIVAL_UNEXPECTED``, and the worst case is 544 + 21 + 22 = 587 cycles (11.7 us).
The held request cannot deadlock or starve the arrival, because a post walk needs no commit to end, and the arrival asks again in the three cycles before the post's own request, when nothing else can ask.

.. list-table:: Post cycles, both images, from the receive being taken to ``result_valid``
   :header-rows: 1

   * - Case
     - Before the held request
     - Now
   * - ring of 509 colliding messages in bank 1, match at the tail
     - 541
     - 541 (``worst_post_full_list``)
   * - the same, with three bank 1 slots freed during the walk and three arrivals joining bank 1
     - 604 (12.1 us), over the bound
     - 561 (``worst_post_behind_three_appends``)
   * - ring of 500 in bank 1, one stall from a commit granted as the post is taken, one commit ahead of the request
     - not measured
     - 573 = 532 + 21 + 20 (``worst_post_stall_sweep``)
   * - 512 colliding messages in one bank, with the same two delays
     - not measured
     - 587 derived (585 from the measured delays), not measured

The held request moves the wait onto the arrival.
An arrival that joins the unexpected list can now wait for the whole of a post's walk, up to 544 cycles on top of its own walk.
That arrival is not a match, and its wait is time spent behind another operation, as in the budget's treatment of queueing.

Commit
^^^^^^

The sequencer serves one commit at a time and alternates between the engines when both ask in the same cycle.
A commit reads and writes the tables of one bank, and while it does so that bank's walker holds its state and does not read, because the sequencer owns the bank's read and write ports.
Walkers in other banks carry on, because no walk reads another bank's tables.
No arrival or post is taken while a commit is in progress.
A posted walker that has read its bin word but not yet its tail entry goes back to the bin read after a commit in its bank, because an append in between changes the tail's next pointer.

The sequencer decides first and then writes:

- An arrival whose walk found a receive takes it.
- Otherwise the arrival is compared with every receive appended since its walk began (held in a log of up to four entries), and the oldest that agrees is taken.
- Otherwise the message joins the unexpected list, or, if every slot is allocated, it waits at the head of its port.
- A post whose walk found a message takes it, and otherwise the post is compared with the log of messages appended since its walk began in the same way.
- Otherwise the post takes the matching waiting head (the one that waited first when both agree), or joins the posted list, or completes with ``POST_LIST_FULL``.

A walk finds only entries older than itself, and the log holds exactly the entries younger than the walk, so the two together give the oldest match.
A commit is not started while its result cannot be placed in the result register, or while an append could overflow the other engine's log.
The other engine then finishes its walk and clears the log, so neither wait can last.

Each bank registers the sequencer's read addresses, and the sequencer registers the read data of the selected bank before it uses it, so every table read costs it three cycles.
The banks register the sequencer's writes, so they land a cycle late, and a bank's walker is held for one more cycle after each commit in that bank to avoid reading a word while it is written.
The stamp, key and header of an append are the exception and go to the RAMs straight from the sequencer's own registers.
Those registers must hold still until the write has landed, and the schedule makes sure of it:

- The new entry's stamp and key are written no later than the commit's second-last cycle (``SEQ_APPEND_WRITE`` in cycle 8 of ``POST_APPENDED``, the first cycle of ``SEQ_MESSAGE_WRITE`` in cycle 13 of ``ARRIVAL_UNEXPECTED``). The write therefore lands at the latest in the commit's last cycle, while the counter still reads the entry's stamp ``s``.
- The counter moves to ``s + 1`` at the end of the commit's last cycle.
- The last write (the old tail's next pointer, or the last ring neighbour) lands in the cycle after the commit. The busy flag is registered from the sequencer state, so in that cycle no arrival, post or re-walk is taken and no preset is obeyed.
- The first operation is taken one cycle later, with the counter at ``s + 1`` and every write landed. An arrival commit granted in that cycle belongs to an arrival taken before the append, whose start stamp is at most ``s`` and whose log holds the new entry.

Every append thus has its own stamp, and a walk started after it sees the entry.
To unlink a receive, the sequencer reads again the bin word, the receive's next pointer and the tail's next pointer.
The receive is the head when the tail's next pointer points at it, and then its predecessor is the tail.
Otherwise its predecessor is the one seen by the walk, or for a receive found in the log the tail at the time it was appended.
Receives are appended only at the tail, so neither predecessor can have changed.
To unlink a message, the sequencer reads its eight pointers and its four bin words again and rewrites the neighbours in each ring.
A message is alone in ring ``k`` when its own ``next[k]`` points at itself, and it is the head of ring ``k`` when the bin word read again at the commit points at it.
A message alone in a ring leaves its neighbours untouched and clears the bin's occupied flag.
A head that is not alone moves the bin's head to its ``next[k]``, and any message that is not alone links its ``prev[k]`` and ``next[k]`` to each other.
The tail needs no bin write, because the tail is the head's previous pointer.
Each pointer has its own lane, so the eight neighbour writes never disturb each other, even when one entry is the previous and the next neighbour in all four rings.

.. list-table:: ``POST_HIT`` schedule (cycle 1 is the decision)
   :header-rows: 1

   * - Cycles
     - Step
     - Action
   * - 2 to 5
     - read 0 to 3
     - the message's link, body and header are read, and registered at read 3
   * - 6
     - read 4
     - the four ring bins are computed from the key, and the alone flags from ``next[k]``
   * - 7 to 13
     - read 5 to 11
     - the bin words of rings 0 to 3 are read at reads 5 to 8, and the head flags are registered at reads 8 to 11
   * - 14, 16, 18, 20
     - write 0, 2, 4, 6
     - ring ``k`` = 0 to 3: ``next[k]`` of the previous entry, unless alone, and the bin word if alone or head
   * - 15, 17, 19, 21
     - write 1, 3, 5, 7
     - ring ``k`` = 0 to 3: ``prev[k]`` of the next entry, unless alone

Each write lands a cycle after it is issued, and the result register is loaded at the end of cycle 21.

A post's decision reads every posted bank's live count, and the bank that it picks then gives the new entry at ``SEQ_APPEND_LATCH`` (cycle 4), from the bank's count of entries never used or else from its free head.
``ARRIVAL_HIT`` updates its bank's live count and free head in its last cycle, and its push of the freed entry onto the free chain lands a cycle later.
The next commit cannot decide before the result register has been emptied and the sequencer has granted it from idle, which is at least three cycles after that last cycle.
A post that asks during an ``ARRIVAL_HIT`` therefore sees the freed entry, and with the list full it is appended where the sequential order appends it.
Its read of the free head's next pointer is made in cycle 2, after the push has landed, so the freed entry is handed out once and the rest of the chain is kept.

.. list-table:: Sequencer cycles, including the decision
   :header-rows: 1

   * - Outcome
     - Cycles
   * - ``ARRIVAL_HIT``
     - 9
   * - ``ARRIVAL_UNEXPECTED``
     - 21
   * - ``POST_HIT``
     - 21
   * - ``POST_APPENDED``
     - 9
   * - ``POST_TOOK_HEAD``, ``POST_LIST_FULL``, a wait, a dropped re-walk
     - 1

Waiting heads
^^^^^^^^^^^^^

An arrival that finds every unexpected slot allocated is held as its port's waiting head, with ``waiting[p]`` high and ``arrival_ready[p]`` low.
The head is walked again after a slot is freed, and a re-walk that finds the list still full leaves the head waiting and gives no result.
A receive that joins the posted list does not start a re-walk, because a receive that agrees with a waiting head takes it at its own commit.
If a post takes the head while its re-walk is in flight, the re-walk ends at the sequencer without a result.

Freed slots go to the waiting heads in the order in which they began to wait (the cycle in which ``waiting[p]`` rose).
Every freed slot marks both heads for a re-walk, and the older head is walked first, which is the same choice that ``POST_TOOK_HEAD`` makes.
With a fixed port order, the port whose other arrivals matched quickly could take every freed slot while the other head waited, and at the rate workload with the list full one head waited up to 131,881 cycles.
With the older head first, a head waits for at most one freed slot per head ahead of it.

There is one exception.
An arrival that was taken before the slot was freed can commit first and take the slot, because at its commit the list has room and the sequential rule then lets it join.
The older head then takes the next freed slot.

The room check is made in the decision cycle, and it counts a freed slot from the cycle after its ``slot_free`` was accepted.
A slot freed in the cycle before the decision is seen, and the arrival joins.
A slot freed in the decision cycle itself is missed, so the arrival becomes a head, and the same free marks that head for a re-walk although ``waiting`` rises only in the next cycle.
A slot freed in the cycle in which ``waiting`` rises marks the head in the ordinary way.
A head thus never waits while a freed slot is in the FIFO with no re-walk due.

Handshakes
^^^^^^^^^^

``arrival_ready`` is high for at most one port at a time, and only for a port that offers an arrival in that cycle, so it depends on ``arrival_valid``.
``post_ready`` does not depend on ``post_valid``.
Both stay low during reset and the bin sweep, while a commit is in progress, while ``stamp_preset_valid`` is high and once ``stamp_exhausted`` is set.
The result register holds one result, which stays valid until ``result_ready``, and no commit starts while it is full.
``slot_free_valid`` is accepted in every cycle.

Registers
^^^^^^^^^

The block at 0x5000 is read-only.
A write is acknowledged and ignored, and an address above 0x5014 gives ``register_error``.
While the matcher is in reset, an access is acknowledged at once with ``register_busy`` high and reads zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
   * - 0x5000
     - ``POSTED_COUNT``
     - 12:0 live posted receives
   * - 0x5004
     - ``UNEXPECTED_COUNT``
     - 11:0 allocated unexpected slots, including slots waiting for ``slot_free``
   * - 0x5008
     - ``STATUS``
     - 0 ``waiting[0]``, 1 ``waiting[1]``, 2 ``stamp_exhausted``, 3 bin sweep in progress
   * - 0x500C
     - ``STAMP_LOW``
     - 31:0 of the stamp counter
   * - 0x5010
     - ``STAMP_HIGH``
     - 15:0 bits 47:32 of the stamp counter
   * - 0x5014
     - ``SIZES``
     - 3:0 posted banks, 7:4 unexpected banks

``unexpected_count`` on the port has the same meaning as ``UNEXPECTED_COUNT``.
``result_port`` is also valid with ``POST_HIT``, where it gives the port on which the message arrived, and ``result_descriptor`` carries the post's own descriptor with every post kind.

Pipeline model
^^^^^^^^^^^^^^

We checked the pipeline in Murphi before writing the RTL (``model/murphi/matcher.m``, run by ``make model-matcher``).
The model holds every table of both lists (bin words, next and previous pointers, stamps, the posted free chains, the slot counter and FIFO), both engines with their bank walkers, both append logs, the waiting heads and the sequencer.
A sequential reference is advanced at every commit, and each commit's outcome and matched entry must equal it.
After every step the bins must hold exactly the live entries of the reference, each in its own bin and in stamp order, and from every state the model must be able to settle with no engine busy and no head waiting without cause.

The model contains exactly these stalls and bypasses:

- one commit at a time, with the other engine's walkers held for its length (the RTL holds only the walker of the bank that the commit reads and writes, which is the same to every walk because a walk reads no other bank's tables)
- a posted walker between its bin read and its tail read goes back to the bin read after a commit
- walks ignore entries stamped at or after their start
- the commit check against the other engine's log, and the wait for room in that log
- the re-read of the winner's link, the bin's tail and the tail's next pointer at an unlink

Every walker step, engine step and commit is a separate rule, so the model lets the walkers and engines run at any relative speed.
That covers every stall pattern of the RTL rather than its single cycle-exact schedule.
The held commit request of an arrival that found no receive only narrows that schedule, so the model did not change for it.

.. list-table:: Model runs (``make model-matcher``, two verifier threads)
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Outcome
   * - collide
     - 2 posted banks of 2, 2 unexpected banks of 1, 2 keys, 5 operations, 1 port
     - 4,701,286
     - 130 s
     - no error, 9 covers hit
   * - limits
     - 1 posted bank of 1, 1 unexpected bank of 1, 3 keys, 5 operations, 1 port
     - 4,923,272
     - 83 s
     - no error, 5 covers hit
   * - heads
     - 1 posted bank of 1, 1 unexpected bank of 1, 2 keys, 5 operations, 2 ports
     - 7,528,768
     - 125 s
     - no error, 5 covers hit
   * - stale-links
     - collide, unlink with the walk's link and tail
     - 466,821
     - 7 s
     - error found as expected (a receive is lost)
   * - no-stamp-filter
     - collide, walks take newer entries
     - 118,319
     - 1 s
     - error found as expected (an older receive is passed over)
   * - no-tail-restart
     - collide, no return to the bin read
     - 363,337
     - 5 s
     - error found as expected (an older receive is passed over)

The three failing runs are kept in the target so that the checks are seen to fail.
Their traces, and the covers for the review's cases, are written out as directed tests in ``tests/cases/matcher_model_cases.md``.

The model forced these decisions:

- The plan unlinked a receive with the link read by its walk. A receive appended behind it before the commit was then lost, so the sequencer now reads the links again at the commit.
- The plan let a walk take any agreeing entry. A walk could then take a receive appended to a later bank and pass over an older one appended to a bank already walked, so walks ignore entries younger than themselves and the commit check supplies the oldest of those.
- The plan let an arrival and a post commit in the same cycle, and then both could miss each other. Commits are now serialized, and each side's log covers the other's appends.
- Storing only the tail in a posted bin word (to fit one block) made the head a second read, and an append between the two reads made the walk start at the new entry. A walker in that window now goes back to its bin read.
- Stopping at the first agreeing entry keeps the 48-bit stamp compare out of the one-cycle pointer loop. The return to the bin read makes this safe, because a walk then always starts at the head, and every entry after an entry that is too young is younger still.
- A re-walk of a head that a post has taken in the meantime must end without a result.
- A receive that agrees with a waiting head always takes it at its own commit, so a re-walk after a receive joins the posted list can only leave the head waiting. We dropped that trigger, which the plan had, because with a steady stream of posts the re-walks would hold off the other port's arrivals. The model's progress check still passes without it.

The model leaves out:

- two of the four shapes and two of the four projections (it has the exact shape and the shape with both wildcards), and the hash (all exact keys share one bin, which gives the most collisions)
- the order of the sequencer's reads and writes inside one commit, which it applies at once (the other engine is held for the whole commit, so nothing can see the steps in between)
- the latency of the stamp minimum, the result register and its back-pressure, the bin sweep after reset, stamp exhaustion, the stamp preset, the counts and the registers
- where the age test is made (the model tests every entry that a walk reaches, the RTL only the oldest candidate, which selects the same entry)
- the split of an unexpected entry read into its link and, a cycle later, its body, and the re-read after a commit in the bank (a model walker reads a whole entry in one step, and no write can fall between the two RTL reads)
- more than five operations per run, and a log deeper than two entries (the RTL log has four)
- the order of re-walks, since either due head may go first, and a slot freed in the cycle in which a head starts to wait, since every rule is applied at once
