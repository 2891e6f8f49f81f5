Protocol models
===============

Two Murphi models check the parts of Elbe-BAE whose main job is ordering and replay: the register access handshake from the SPI port to the partition register port, and the record pop path from a ring to the upload pads. Both are small on purpose. They use the smallest sizes at which requests collide, and a message or signal that a state does not expect is an error. The models are checked with rumur, and the verifiers are compiled with ``-O2 -mcx16``.

We run the verifiers with one thread. With four threads, rumur passed a faulty variant of the handshake model (a software reset that swallows an access without acknowledging it) whose liveness violation the single-thread verifier found. The thread count is therefore not a speed setting for these models.

Running the models
------------------

``make model`` runs both from the repository root, outside CI. Each verifier exits with a non-zero status when it finds an error and prints a counterexample trace. The record pop model uses the ``stuck`` deadlock mode, because a drained path legitimately repeats its own state every cycle. Its liveness property is the deadlock check.

.. code-block:: sh

   mkdir -p build/model
   rumur --threads 1 --output build/model/register_handshake.c model/register_handshake.m
   cc -std=c11 -O2 -mcx16 -o build/model/register_handshake build/model/register_handshake.c -lpthread
   build/model/register_handshake
   rumur --threads 1 --deadlock-detection stuck --output build/model/record_pop.c model/record_pop.m
   cc -std=c11 -O2 -mcx16 -o build/model/record_pop build/model/record_pop.c -lpthread
   build/model/record_pop

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
     - result
   * - register_handshake
     - 3 access labels, 3 access kinds, top or partition target
     - 5,649,887
     - 76 s, 248 MB
     - no error
   * - record_pop
     - ring depth 6, 2 channels, sequence modulo 4, 2 pops in flight, 3 staging entries
     - 2,195,110
     - 208 s, 123 MB
     - no error

Run times are for one thread of the project machine and include the liveness pass.

Register access handshake
-------------------------

The model (``model/register_handshake.m``) contains the host, the SPI domain, the core domain and one partition register port. Each rule is one event: an SCLK edge, a CS edge, an rst_n edge, a core cycle of one unit, or a partition answer. Events of the two clock domains interleave freely, so the model covers every ratio of SCLK to core_clk.

SPI domain, reset by rst_n alone:

- request toggle (``req_toggle``) with the held command, address and data (``held_*``), loaded together at the issue point
- acknowledge synchronizer (``ack_sync1``, ``ack_sync2``) and a two-stage synchronizer of the core reset state for the status byte
- status flags (``status_done``, ``status_failed``) and the late read flag

Core domain:

- request synchronizer (``req_sync1``, ``req_sync2``) and the acknowledge toggle with its failed flag, reset by rst_n alone
- software reset write flag and length counter, reset by rst_n alone
- the register master's ``seen`` toggle, loaded from ``req_sync2`` on leaving any core reset
- one partition access at a time, with the 32-cycle timeout

The host starts and ends frames at any time, including a CS rise at the earliest legal time after a write. Writes issue at the last data bit (rising edge 56). Reads issue at the last address bit (rising edge 24), and the read data is loaded after rising edge 32. A software reset is a write to CONTROL bit 0 among the other writes. rst_n falls at any time and rises only while CS is high.

Checks
~~~~~~

- An issued access runs at most once, and only if the host completed it (phantom check).
- A write that was reported failed, refused or lost at rst_n never runs later.
- The status byte read after the two synchronizing edges matches the last access. Done without failed means the access ran. Done with failed means it did not run, or for a read that the data came too late. After rst_n the flags read done and not failed.
- Read data that is loaded as valid belongs to an access that has run.
- A software reset write causes exactly one reset. The toggle parity covers odd and even numbers of earlier accesses.
- Liveness: from every reachable state the host can complete a further access that succeeds, without rst_n. A checker rule arms the property and disables rst_n from then on, because a pad reset would otherwise hide every deadlock.

Decisions
~~~~~~~~~

- The SPI port refuses an access that completes while the previous one is still outstanding (request toggle differs from ``ack_sync2``) or while the synchronized core reset flag is set. The refused access is reported failed at once and never reaches the core.
- The refused access owns the status. A later acknowledge of the earlier access changes neither flag. In the RTL a refusal sets a local failed flag in the SPI domain, and the status reads done while the request is answered or that flag is set, and failed while the flag is set or the answer carries failed.
- A read is issued when its address is complete and runs even if the host raises CS before the data. Only the TIME_LOW snapshot makes this visible.
- A read whose acknowledge has not arrived when the data is loaded returns 0xFFFF_FFFF, and its status stays failed when the acknowledge arrives later. The RTL catches the late read at the next rising edge, also when it falls in a later frame, because the host may raise CS right after rising edge 32.
- After rst_n the status flags read done and not failed, as *Interface* specifies. No access is outstanding then, and the host must not read the flags as the outcome of an access completed before the reset, which may or may not have run.
- The software reset write is acknowledged at the core edge at which the core-in-reset flag rises, and the core reset asserts in the next cycle at the earliest. An access can reach that reset only if the acknowledge and core-in-reset synchronizers of the SPI port resolve one SCLK edge apart. RTL simulation cannot produce that, and the model covers it.
- On leaving any core reset, the register master loads ``seen`` from ``req_sync2``. If the acknowledge toggle differs from ``req_sync2`` at that moment, it toggles the acknowledge with failed set. This is how an access pending across a reset is reported failed. The RTL answers every request at once as failed while the core is in reset, so nothing is pending when the reset ends. The model gives that answer at the end of the reset, which is the latest the RTL can give it.
- The timeout is longer than any partition answer (8 cycles plus the pin registers), so the model lets it fire only for a request that the partition dropped, and a dropped request does not run. A reg_ack while the master is idle or in reset is an error.

Counterexamples
~~~~~~~~~~~~~~~

**Refused access reported as done.** Found with the first version of the model, in which a refused access only set the flags.

1. A top register access is issued at the end of frame 1, and the host raises CS.
2. Frame 2 is a read and reaches its issue point before the core has taken the first access. The read is refused and the flags read done and failed.
3. The register master executes the first access and toggles the acknowledge, which reaches ``ack_sync2`` at the second SCLK edge of frame 3.
4. The flags now read done without failed, and the status byte of frame 3 reports the refused read as successful.

The model lets the core run slowly against SCLK, so this needs no special timing there. In the chip an access is normally acknowledged long before the next issue point, and the refusal is rare.

Rule: once an access is refused, the acknowledge of an earlier access must not change the status flags. Test: test=resets, with a frame whose issue point falls inside the previous access (an access issued into a software reset, followed at once by a second frame, is the shortest way there).

**Access issued into a software reset.** Found after the reset assertion was split from the acknowledge of the reset write. With the acknowledge at reset exit removed, the liveness check fails.

1. The host writes CONTROL bit 0. The master executes it and toggles the acknowledge in cycle t, and the core reset asserts in cycle t+1.
2. The SPI side samples the acknowledge at one SCLK edge and the reset state only at the next, so it sees the reset write as done while the core looks out of reset, and issues the next access.
3. The new toggle reaches ``req_sync2`` during the reset, and the master loads it as seen on leaving reset.
4. No acknowledge follows. The SPI side stays busy and refuses every further access until rst_n.

Rule: on leaving any core reset, the register master toggles the acknowledge with failed set whenever the acknowledge toggle differs from the synchronized request toggle. Test: test=resets, with an access issued in each SCLK edge around the software reset.

**Late read reported as done.** With the late read flag left out, a read whose data was loaded as 0xFFFF_FFFF is later reported as done without failed when its acknowledge arrives. Rule: a read that misses its data load stays failed. Test: test=resets, with a read to a partition held in a software reset (no answer before rising edge 32).

Left out
~~~~~~~~

- Bit-level shifting, the read flag and address decoding. Frames are reduced to their status, issue and data load points.
- Data values. Labels modulo 3 identify accesses, which is enough to catch a replay of any of the last two.
- MBIST, the image port and the register file. Every write is one event.
- Exact latencies. The 32-cycle timeout and the reset length are abstracted to events, and the model does not show that the read data is in time at rising edge 32.

Record pop path
---------------

The model (``model/record_pop.m``) is cycle by cycle. One rule firing is one core_clk cycle, in which the ring writers, the pop logic, the pin registers, the arbiter, the staging buffer and the upload port all advance. The free choices in each cycle are a record write per channel and a reset request.

Tables and registers:

- per channel: ring contents (oldest first), fill (written, not read), unpopped count, pops waiting for their read, the read in flight with its stage and sequence number, rec_avail output register
- partition: rec_pop and chan_reset pin registers, order queue of two pops, rec_valid, rec_chan and rec_data output register
- top: rec_pop output register, rec_avail and rec_valid input registers, merge queue, outstanding count, cycles since the last pop, round-robin pointer, staging entries, upload port phase

The timing is that of the RTL (``channel_pair`` and ``ring_writer`` in the partition, ``pair_port`` and ``upload_arbiter`` in the top). For a grant in cycle t to a ring that is not written in cycle t+2:

.. list-table::
   :header-rows: 1

   * - cycle
     - register or event
   * - t
     - grant, decided from the registers at the start of the cycle
   * - t+1
     - top rec_pop output register
   * - t+2
     - partition rec_pop pin register, pop accepted (unpopped count falls), ring read issued
   * - t+3
     - new rec_avail in the partition output register
   * - t+4
     - rec_avail in the top input register, earliest next pop of the partition
   * - t+5
     - record in the ring's capture register, taken if its pop is the oldest
   * - t+6
     - partition rec_valid, rec_chan and rec_data output register
   * - t+7
     - top input register, outstanding count falls
   * - t+8
     - merge queue, record written to staging, earliest pop that uses the freed place

A ring read thus takes four cycles to the partition's output register. A read waits for a cycle without a write to its own ring, and each ring has one read in flight. The next read of a ring can be issued in the cycle its answer is taken. Answers leave in pop order, so a record read early waits in its capture register until the older pop has been answered.

Checks
~~~~~~

- Every record reaches the upload pads in order per channel, none dropped or duplicated by the pop path (sequence number checked against the expected one at the end of the second beat).
- A pop is never accepted for a ring with no unpopped record, and never read from an empty ring.
- A pop never finds the order queue full, and the two channels are never popped in the same cycle.
- No answer arrives without a pop, and no answer arrives at a full staging buffer.
- No record is cut by a reset (the upload port is idle whenever the top is in reset).
- Liveness: once the checker's arming rule has stopped writes and resets, the path can drain every record it holds to the pads. A lost pop or a stuck answer fails this check.

Decisions
~~~~~~~~~

- Two pops per partition in flight and at least 4 cycles between pops. Four is exact for this pipeline.
- The ring read follows the RTL cycle for cycle. The first version of the model read in two cycles, from one read queue for both rings, and that was not a safe shortcut. It kept the partition from holding a second pop before the first record had left, because the first read then had to wait for three ring writes on top of the record it read, four entries in a ring of three. The RTL gets there with two writes while three or more entries wait for the ring's SRAM port. The first pop is accepted in cycle t+2 and its ring is written in t+2 and t+3, so its read is issued in t+4, and the second pop is accepted in t+6 while that read is in its second stage. The old model passed at depth 3 with a variant that loses a pop finding the queue occupied. With the RTL timing the same variant fails the liveness check.
- The arbiter reserves a staging entry for every pop in flight and for the record in the merge queue, so it pops only when staged plus merged plus outstanding is below the staging size. The merge queue is not counted as outstanding, because the place of a pop is freed when its answer reaches the top input register.
- A reset request is held until the upload port ends its record. No new record starts while a reset waits, so the wait is at most 4 cycles.
- The top holds its arbiter and upload logic in reset for 3 cycles after the reset takes effect. chan_reset leaves the top through an output register and enters the partition through its pin register.
- A read takes only a cycle without a write to its own ring, and the writes of each cycle are free choices. This covers the ring writer, which gives the port to a read while fewer than three entries wait for it and writes them in later cycles. A full ring drops the write before the pop path.

Counterexamples
~~~~~~~~~~~~~~~

**Reset during a record.** Found with the first version, in which a reset waited only for the current record and the upload port could start a new one in the same cycle. The reset then cut the new record after its first beat. Rule: once a software reset or an MBIST start is waiting, the upload port starts no new record. Test: test=resets, with a software reset requested in each of the four cycles of a record during a backlog.

**Pops 3 cycles apart.** With the pop gap set to 3, the verifier finds in about 3,300 states:

1. Cycle 0: ring 1 holds one unpopped record, and the arbiter pops it.
2. Cycle 2: the pop is accepted, and the unpopped count falls to 0.
3. Cycle 3: the arbiter still sees rec_avail[1] = 1 (the new value reaches its input register in cycle 4) and pops again.
4. Cycle 5: the second pop is accepted for an empty ring.

Rule: pops of one partition are issued at least 4 cycles apart, and the arbiter uses rec_avail only from its input register. Test: test=backlog, where both channels stay available and the arbiter pops at the highest rate.

**Arbiter released before the partition's reset has come back.** With the top reset shortened to 1 cycle, the verifier finds in about 700 states:

1. Cycle 1: a reset takes effect at the top, and chan_reset enters its output register.
2. Cycle 2: the partition is not in reset yet, writes a record to ring 1 and raises rec_avail[1].
3. Cycle 3: the partition enters reset and clears the ring, but the top leaves reset and its input register takes the stale rec_avail[1] = 1.
4. Cycle 4: the arbiter pops channel 1, and the pop is accepted in cycle 6 for an empty ring.

Rule: the top keeps its arbiter in reset until the partition's reset-cleared rec_avail has reached the top input register, which takes 3 cycles. Test: test=resets, with a software reset while a channel writes records in every cycle.

Left out
~~~~~~~~

- One partition. The arbiter is checked against one partition's two channels, and the round robin over four partitions is not modeled. With one partition the merge queue never holds more than one record. ``make test-arbiter-fairness`` checks the two-entry merge queue of each of the four partitions.
- Ring depth 6 instead of 512, and sequence numbers modulo 4. A drop or duplicate of exactly four records of one channel would not show. Six is the smallest depth at which two pops of one ring wait for their read. This needs the first pop's record and a write in each cycle from t+2 to t+6, when the second pop is accepted. A variant that loses a pop arriving while another of its ring waits passes at depth 5 and fails the liveness check at depth 6. The order queue already holds two pops at depth 3.
- Ring addresses. The ring is kept as a queue with the oldest record first, because the RTL's pointers only choose the SRAM word. With the pointers the model had nine times the states.
- Time extension records, overflow groups, trigger marks and the drop counter. The ring writer writes a record or drops it when the ring is full.
- The staging buffer is a three-entry queue, not the two 256-word SRAMs. The upload hold register was removed to keep the run under five minutes (with it and the liveness pass the run took over five minutes). The staging reservation is still exercised because writes delay reads and the upload port takes 4 cycles a record. Three is the smallest size at which the outstanding count stops pops that the reservation would allow. With two entries the reservation stops every such pop, and a variant that frees the place when the merge queue passes the record on reaches the same 1,230,630 states as the model. At three entries the variant reaches 1,680,646 states and the model 2,195,110.
- Liveness covers draining only. Starvation of a read by writes in every cycle is allowed, because a full ring stops the writes.
- The reset length is fixed at 3 cycles, so longer resets and chan_reset for MBIST are not separately covered.
