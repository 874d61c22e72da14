Protocol model check
====================

The slot ownership and pairing protocol is checked with two explicit-state
Murphi models in ``model/``. The message model (``msg.m``) follows the
messages between the two decoders, the block and the composer, one
message or decision per step. The pipeline model (``pipe.m``) follows the
pairing control cycle by cycle, with its slot tables, registered search,
match and decision. Both are checked with rumur (the Debian package of the
same name) by ``make model``, which runs outside CI. The generated C and
the binaries go to ``build/murphi``, and every run uses two threads and
must finish within five minutes.

Each model checks the real rules and one deliberately broken variant of
its key rule, selected by a constant. ``make model`` fails if a real run
reports an error or if a broken variant is not caught.

Message model
-------------

The model holds both decoders, the descriptor links with their restart
beats, the metadata input, the slot tables and ingest of the block, the
release, pairing, timeout and drop decisions, the fetch, the aligner, the
metadata replay, the return link with its return-all words, and the
composer. Each decoder owns its slots and writes a picture into the
picture memory only while it owns the slot. The memory holds the identity
of the picture (its true sequence and ``poc``), so every read by the fetch
and every replay word is checked against the picture that was released.
Any message that the receiving state does not expect is an assertion
failure.

The base decoder sends streams that respect ``CTRL.REORDER_DEPTH``: no
picture is decoded after more than that many pictures that follow it in
presentation order. The enhancement decoder sends its pictures in any
order, may leave out any ``poc`` and may start one sequence late. The
timeout may expire in any step in which a base picture may be released,
also while its partner is waiting, which covers a partner that arrives
in the timeout cycle.

It checks:

- a slot is never owned by its decoder and the block at once, and no slot
  is returned to a decoder that owns it,
- every base and residual read returns the released picture, and every
  replay word the picture's own metadata, so no returned slot is read,
- a base picture goes out only with the enhancement picture of the same
  sequence and ``poc``, with the held picture repeated, or with zero
  residuals,
- base pictures go out in strictly increasing (sequence, ``poc``) order,
  which also rules out a picture released twice,
- the residual user counts match the pictures still to be read,
- every run ends with every slot back with its decoder, except the held
  enhancement picture. Any state without a successor that is not that end
  state is reported as a deadlock.

Sequences are numbered from the oldest one still in play, so the state
does not grow with the length of a run. Descriptors carry the number
modulo 16 from 15 upwards, so every run crosses the wrap from 15 to 0.
Each decoder sends a fixed number of pictures per run. The base stream's
last picture has ``eos``, and the enhancement decoder never opens a
sequence that the base stream does not reach.

We run it in three configurations.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - What it covers
   * - ``msg_depth0``, ``msg_depth1``
     - 3 slots per layer, ``poc`` 0 to 3, three sequences in play, three
       pictures per decoder, reorder depth 0 and 1
     - Sequence numbers, the third sequence held back, late and
       left-behind enhancement pictures, pairing, repeat, drop, order,
       slot return. A descriptor is accepted in one step and a picture is
       shown in one step.
   * - ``msg_reset``
     - 3 slots per layer, ``poc`` 0 and 1, two pictures per decoder and
       one more after the reset, reorder depth 1
     - One core reset at any point, restart beats in normal operation,
       header and plane beats apart, metadata packets before and after
       their descriptor, fetch, frame and replay steps apart, base slot
       return waiting for the replay.

The model leaves out the following:

- The two plane words travel as one beat, and a metadata packet as its
  header and one data beat.
- A picture takes its steps in one order: last base read beat, last
  residual read beat, frame start with the first replay word, frame end,
  last replay word. At most two pictures are between release and the end
  of their frame, where the design can hold three.
- A return word reaches its decoder in the step that decides it, since a
  later arrival only delays the decoder. Returns decided before both
  return-all words wait. The drop flag and the order of returns are not
  checked.
- ``CTRL.ENABLE``, ``CTRL.ENH_ENABLE`` = 0, a fabric reset, more than one
  core reset per run, refused descriptors, a second metadata packet for
  one picture, and base streams that break the reorder depth.

Pipeline model
--------------

One rule firing is one core cycle. The decoders choose in each cycle
whether a descriptor's last beat is accepted on each link, at most one
every three cycles per link, and whether the fetch has room
(``job_ready``). Every stage reads the state at the start of the cycle
and every write lands at its end:

- ``bl_desc_valid`` and ``el_desc_valid`` pulse two cycles after the last
  beat is accepted, and the table is written on that edge (units
  document, *Ingest and pairing*),
- the search reads the base table and registers the first waiting picture,
  its sequence and ``poc``, and whether it may be released, all from one
  table state,
- the match compares that result with the enhancement table in the next
  cycle,
- the decision in the cycle after pairs, waits or times out, and a result
  is not used when its table was written after the search read it,
- the timeout starts in the first cycle in which the picture may be
  released and then counts every cycle, also while it is held back,
- the drop rule compares every waiting enhancement picture with the
  release registers in every cycle.

It checks that a decision never uses a picture that is no longer waiting
or a partner that is no longer waiting, that base pictures go out in
order, that at a timeout no partner is waiting that the match could have
seen, and that once the base stream has ended both tables drain within 24
cycles of fetch room and no new descriptor, except for the held
enhancement picture. Its size is 3 slots per layer, ``poc`` 0 to 2, two
sequences, three pictures per decoder, reorder depth 0 and 1, and
``TIMEOUT`` 0 and 1. Base slots are not returned (a slot takes one
picture per run), metadata does not hold releases back, and drops are not
limited to one every second cycle.

Results
-------

Runs of ``make model`` with rumur 2025.02.02 on two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``msg_depth0``
     - 3,423,619
     - 18,413,254
     - 153 s
     - no error
   * - ``msg_depth1``
     - 3,198,019
     - 16,642,166
     - 134 s
     - no error
   * - ``msg_reset``
     - 2,378,861
     - 10,160,012
     - 55 s
     - no error
   * - ``msg_epoch`` (broken)
     - 595
     - 1,229
     - 0 s
     - base pictures out of order
   * - ``pipe``
     - 16,320,579
     - 31,425,427
     - 130 s
     - no error
   * - ``pipe_no_stale`` (broken)
     - 689,985
     - 1,042,941
     - 4 s
     - stale search result: picture no longer waiting

The whole target takes about eight minutes. The state counts of the
broken runs vary a little from run to run, since two threads search in
parallel until one finds the error.

Broken variants
---------------

``EPOCH_BIT`` in the message model replaces the sequence number by an
epoch bit that each decoder toggles at every new sequence, with the newer
epoch taken from the last base descriptor, as in the first plan. The
checker finds this trace: base ``A0`` with ``eos`` (epoch 0), ``B0``
(epoch 1) and ``C0`` with ``eos`` (epoch 0) are accepted. ``C0`` passes the
hold on a third sequence because its epoch equals that of ``A``, and
``B0`` now ranks as older than the newest epoch, so ``B0`` is released
before ``A0``. This is the three-sequence case of the design review
(DR-9).

``STALE_WRITES`` = 0 in the pipeline model uses every search result. With
reorder depth 0, base and enhancement ``poc`` 0 are accepted in cycle 0,
both ``poc`` 1 in cycle 3, and the fetch has room from cycle 5. The
decision pairs base 0 with enhancement 0 in cycle 5 and again in cycle 6,
from the search of cycle 4, which read the table before the release.

Findings
--------

Each counterexample found on the rules as first written is listed with
the rule the specification must state and the case that reproduces it.
Cycles count from the acceptance of the first descriptor's last beat.

.. list-table::
   :header-rows: 1
   :widths: 6 32 40 22

   * - Id
     - The specification must state
     - Directed case
     - Status
   * - M-1
     - ``eos`` closes its sequence. Every waiting base picture of that
       sequence may be released, also after the picture with ``eos`` has
       gone out, because ``eos`` marks the last picture in decode order,
       not in presentation order.
     - Reorder depth 1, one sequence, base ``poc`` 0, 2, then 1 with
       ``eos``, partners for all three. Before the fix ``poc`` 2 stayed
       waiting forever after ``poc`` 1 went out. Expect 0, 1, 2 on
       ``pix_`` and all three base slots returned.
     - Stated in the interface document, *Base release*.
   * - M-2
     - When the last waiting base picture of a closed sequence is
       released, every waiting enhancement picture of that sequence is
       dropped.
     - Reorder depth 1, base ``poc`` 0, 1, 2 with ``eos``, enhancement
       ``poc`` 0, 1, 3, then nothing more. Base 0 and 1 pair, base 2 goes
       out at timeout with enhancement 1 repeated. Without the rule
       enhancement 3 is never returned. Expect a return word with the
       drop flag for it when base 2 is released, and ``DROPS`` one up.
     - Stated in the interface document, *Dropping*, where such a
       sequence is called finished.
   * - M-3
     - A core reset may cut a picture on ``pix_`` (no frame end beat) and
       a packet on ``meta_out_`` (no last word). The next beat on each
       link starts a new picture or packet, and the composer must take
       it so or be reset with the core.
     - Base ``poc`` 0 with ``eos``, no partner, core reset of minimum
       length after the frame start beat. Expect the next ``pix_`` beat
       after the reset to be a frame start.
     - Missing from *Core reset alone*. The composer in the model accepts
       a frame start or first replay word after a reset only.
   * - P-1
     - A release also makes the search results in flight stale, not only
       a descriptor write.
     - Reorder depth 0, ``TIMEOUT`` 0, base and enhancement ``poc`` 0 in
       cycle 0, enhancement ``poc`` 1 in cycle 3, base ``poc`` 1 in cycle 4.
       Base 0 is paired in cycle 5, and with descriptor writes alone it
       was paired again in cycle 6. Expect base 0 once on ``pix_`` and
       base 1 paired next, in cycle 9, since its descriptor reaches the
       search in cycle 7.
     - Stated in *Timing of decisions*.
   * - P-2
     - The timeout window in port cycles. A partner whose last beat is
       accepted in the cycle in which the timeout expires or in any of the
       three cycles before it is not used and is dropped. One accepted
       four or more cycles before it is always used. With nothing else
       in the way a base picture may first be released five cycles after
       its last beat is accepted.
     - Reorder depth 0, ``TIMEOUT`` 0, fetch idle, base ``poc`` 0 in
       cycle 0, so the timeout expires in cycle 5. Enhancement ``poc`` 0
       in cycle 1 is paired. In cycle 2 it is not: base 0 goes out with
       zero residuals and enhancement 0 is dropped.
     - Stated in *Partner match*, with this example. The RTL of release
       1.1 still paired the partner of cycle 2 (review R-7); release 1.2
       does not, and ``test=partner`` drives the example.

Decisions
---------

Writing the models needed these choices. They agree with the interface
document as it stands, and the testbench may rely on them.

- Order and pairing are guaranteed for base streams that respect
  ``CTRL.REORDER_DEPTH``. Given a search result taken from one table state,
  a conforming stream cannot bring a picture that goes before a
  releasable winner, so the repeat after a descriptor write is not needed
  for order. We checked this with the pipeline model using release writes
  alone (13,230,776 states, no error). The rule costs only a repeated
  search and stays.
- Both decoders end a stream in the same sequence, and the base stream's
  last picture has ``eos``. Otherwise the enhancement pictures of a
  sequence the base stream never reaches stay waiting until a core reset.
  The integration notes should ask this of the decoders, together with
  keeping the two layers within seven sequences of each other, which the
  modulo 16 comparison needs.
- A beat that a sender still offers when it sees the return-all word is
  accepted and discarded like every beat before the restart beat, so the
  rule that a sender keeps its valid and the rule that it abandons the
  descriptor do not conflict.
- The held enhancement picture keeps its slot after the last pairing of a
  stream. It is returned when a newer one is paired, or by a core reset.
