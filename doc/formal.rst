Model Checking
==============

The sender's protocol and the engine's state pipeline are checked by two Murphi models in ``formal/``. They are translated by rumur into C verifiers, compiled with ``cc -O2 -mcx16`` and run on 15 threads. Each model is kept at the smallest size at which requests collide, and each configuration must finish within five minutes.

Running the checks
------------------

Run ``make -C formal`` to check every configuration. The target fails when a verifier reports an error, leaves a cover unreached, crashes or runs past the limit (``FORMAL_TIMEOUT``, 300 s by default). Sources, verifiers and logs go to ``build/formal/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Model
     - What it runs
   * - ``pipeline``
     - ``pipeline.m``
     - two connections, ACK and service events, every spacing
   * - ``message``
     - ``message.m``
     - one connection with ring wrap, a host reset and an engine reset, one board-to-host slot
   * - ``message_reorder``
     - ``message.m``
     - two board-to-host slots so that segments overtake each other, host reset only, no covers or liveness
   * - ``mutants``
     - both
     - every mutation below and ``pipeline_no_service_stall``, each of which must fail, and its trace file

A mutation is selected by the constant ``MUTATION`` at the top of each model. ``run_model.sh`` copies the model into ``build/formal/`` and rewrites the named constants there, so ``make -C formal pipeline MUTATION=2`` checks the pipeline without its S3 forward. The mutation runs use one thread, which gives a short counterexample. Set ``FORMAL_BUILD`` to put the build elsewhere.

Engine pipeline model
---------------------

``pipeline.m`` clocks the four stages exactly as the specification's engine pipeline section states them. One rule is one clk62 cycle, in which S0 issues an acknowledgment for either connection, issues the next service event or stays idle, so events come every cycle or with any gap. Service events visit the connections in turn, and S0 holds a service event back while S1 holds an event of its connection. The state RAM is read on the edge that ends S0. A read on the edge that writes the same row gives an undefined row, as the block RAM part of the row does, and S1 asserts that it never uses one. The distributed RAM part gives the old row, which the model does not rely on. S1 holds the newest older row, taken in this order from the S3 row, the row written on the previous edge and the RAM output, and then takes the S2 compute result over it, each matched on connection. A service event forms its checks in S1 from the held row and registers them, and S2 applies them to the row it holds. No other stall or bypass is modelled.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
   * - connections
     - 2
   * - row
     - ``una`` modulo 8, ``cwnd`` 1 to 3, ``flight`` 0 to 3, ``timer_on``
   * - ACK event
     - ``una`` + 1, ``cwnd`` + 1 up to 3, ``flight`` - 1 down to 0, timer on while ``flight`` is above 0
   * - service checks (S1)
     - expired when the timer is on and the event is due, pick when not expired and ``flight`` is below ``cwnd``, end at ``flight`` + 1
   * - service action (S2)
     - on expiry ``cwnd`` = 1 and ``flight`` = 0, on a pick ``flight`` = the registered end and the timer on
   * - una update
     - emitted in S3 by every ACK event
   * - segment
     - emitted in S3 by every pick, starting at the ``flight`` of the row in S2

A service event is issued either due or not, which stands for the time elapsed since its timer started. One MSS is one unit of ``flight``, so a pick always ends one MSS past the flight.

A sequential reference applies each event to its own copy of the rows when the event is issued. The event carries the reference row and the reference's pick with it. S3 asserts that the row it writes equals that row, that it emits a segment exactly when the reference picks one, that the segment starts where the reference's did, and that an emitted una equals the reference una and is exactly one above the previous una of that connection. When S1, S2 and S3 are empty, every RAM row must equal the reference. Five covers require that each forward is taken and that a service event both picks and expires on a row forwarded from an earlier event of its connection. Rumur's stuttering deadlock check is on.

The ACK event stands for every event kind other than service, because all of them take the full S2 forward. The model leaves out the checks of a received segment in S1, with the values that they take from S2, so every ACK is accepted. It also leaves out the descriptor FIFO rule for service events, the priority among event sources, the cwnd, window and backlog ends of a pick, and every row field other than ``una``, ``cwnd``, ``flight`` and ``timer_on``. Every row field takes the same path through the forwards, so a stale read of any field shows up as a stale value of one of these four. With two connections a service event of one connection can follow two cycles after the last, where the engine needs eight, so the model allows more spacings than the engine.

Message model
-------------

``message.m`` holds one connection: the router with its ring and anchors, the engine, the descriptor FIFO, the stager, a lossy and reordering channel each way, and a surface host. Every send, receive, loss, timeout and reset is a separate rule, so the checker tries every interleaving.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Real design
   * - ``RING``
     - 4 bytes
     - 131,072
   * - ``BLOCK``
     - 2 bytes
     - 1,024
   * - ``MAX_RECORD``
     - 2 bytes (records of 1 or 2)
     - 64 to 1,032
   * - ``RESERVE``
     - 2 = (``BLOCK`` - 1) + (``MAX_RECORD`` - 1)
     - 2,054
   * - ``LIMIT``
     - 5 stream bytes in all, so the ring wraps once
     - unbounded
   * - ``DOWN_SLOTS``, ``UP_SLOTS``
     - 1 and 1 (2 and 1 in ``message_reorder``)
     - network
   * - ``DESC_DEPTH``
     - 2
     - 16
   * - ``EPOCHS``, ``HOST_ISS``
     - 3 board ISS values, 2 host ISS values
     - 2^32 each
   * - ``HOST_RESETS``, ``BOARD_RESETS``
     - 1 and 1 (1 and 0 in ``message_reorder``)
     - any

Abstractions
~~~~~~~~~~~~

A board ISS is an epoch. Sequence numbers count from it in positions: 0 is the SYN, 1 is the whole resume header and 2 + o - R is the stream byte at offset o, so the MSS is one byte. Every byte holds its own stream offset as its value, which lets the host check each byte it delivers. The host's ISS is a separate small value, because a host that reopens from a stale SYN of the same epoch picks a new ISS and must refuse segments that acknowledge the old one. A new ISS is always one that no message, descriptor or peer still holds, which stands in for the clock-driven ISS and the segment lifetime. A reopen waits while none is free.

Tail and una cross between router and engine in zero time. A lag only makes the router more careful, because it frees later. The retransmit timer is a rule that may fire at any time while data is outstanding (``snd_max`` above ``snd_una``) or while a SYN waits. Congestion control, RTT, window scaling, the persist timer and outages are left out, and the host's window is always open.

The host behaves as an RFC 793 receiver with the challenge ACKs of RFC 5961. It discards segments that arrive out of order and acknowledges every segment. Its application keeps the count of delivered bytes across reopens and honours each resume header by skipping the bytes from R up to that count.

.. list-table::
   :header-rows: 1

   * - Host state
     - Segment
     - Answer
   * - LISTEN
     - SYN
     - SYN-ACK with a free host ISS, to SYN_RCVD
   * - LISTEN
     - header or data
     - RST whose sequence number is the segment's ACK
   * - SYN_RCVD
     - SYN of the same epoch
     - SYN-ACK again
   * - SYN_RCVD
     - SYN of another epoch
     - RST acknowledging that SYN, to LISTEN
   * - SYN_RCVD
     - header or data acknowledging its ISS
     - to OPEN, then as in OPEN
   * - SYN_RCVD
     - header or data acknowledging another ISS
     - RST whose sequence number is the segment's ACK
   * - OPEN
     - SYN
     - ACK at ``rcv_nxt`` (challenge ACK)
   * - OPEN
     - header or data of its connection
     - deliver when in order, then ACK at ``rcv_nxt``
   * - OPEN
     - header or data of another connection
     - ACK at ``rcv_nxt``
   * - OPEN
     - RST at exactly ``rcv_nxt``
     - to LISTEN
   * - OPEN
     - other RST of its epoch
     - ACK at ``rcv_nxt``
   * - any
     - host reset
     - RST with ACK, to LISTEN

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership, router
     - every byte that the router overwrites holds an offset below una minus ``RESERVE``
   * - ownership, engine
     - a data descriptor never names a byte at or beyond the tail or beyond the last byte written
   * - data
     - every byte that the host delivers holds its own stream offset
   * - order
     - the host delivers the offset after the last one delivered, R never lies beyond the delivered count, F is the first record start at or after R
   * - unexpected message
     - a segment that a state cannot receive stops the check, for example an ACK of the current epoch above ISS+1 in SYN_SENT or above ``snd_max`` in ESTABLISHED
   * - deadlock
     - some rule is enabled in every state (rumur's stuck check). The idle rule is enabled only when every byte is acknowledged and nothing is in flight
   * - liveness
     - from every reachable state a state with every byte acknowledged can be reached (rumur's ``liveness``, checked in ``message`` only)

Liveness in rumur means that the goal stays reachable from every state. It does not prove that a fair run reaches it. A livelock from which some lucky loss or reset escapes is therefore not reported, which is why the reset budgets are finite. Note that rumur skips the liveness check in a run that also has an unreached cover, so the mutation runs drop the covers.

Fifteen covers in ``message`` require that the interesting events take place, among them a fast retransmit, a RST for an unacceptable ACK in SYN_SENT, a resume inside a record, a resume walk over a record, a ring wrap and an engine reset while the host holds the connection.

What the configurations leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two board-to-host slots and both resets the state space passed 180 million states and ran past ten minutes, so it is split. ``message`` keeps both resets and the wrap with one board-to-host slot, so a segment can be delayed past any later event but cannot overtake another segment in flight. ``message_reorder`` lets segments overtake, but has no engine reset and checks no liveness, because the liveness pass alone took longer than the limit. The walk never needs more than one step at this size, while the real walk takes up to 33 records. Only one record is written at a time, so the in-order tail queue of the router has depth one. The stager's parity retry is not modelled.

Findings
--------

An acknowledged header is rebuilt from reused bytes. A timeout queues the resume header again. Before the stager takes the descriptor, the host acknowledges the header and data, una moves past R, and the router writes a new record over the block that holds R and its anchor. The walk then starts at a record above R and produces a wrong F. The host discards this header because it lies below ``rcv_nxt``, so no data is lost, but the walk must not hang or read outside the ring. The model now skips the walk when R is below una (trace ``message_walk_acknowledged_header``).

The first model of the host named its sequence space by the board's epoch. A host that had reset and reopened from a stale SYN of the same epoch then took old segments as its own and failed the record check. Real hosts choose a new ISS, so the model was given a separate host ISS, and the board now checks it on every ACK and RST. This was an error of the model, not of the design.

The service stall is needed. Without it (``MUTATION=4``, target ``pipeline_no_service_stall``) the pipeline model fails in seven cycles: a service event of connection 0 picks a segment (cycle 0), connection 1 is serviced (1), connection 0 takes an ACK (2), and its next service event follows at once (3). That service event forms its checks from the row of the first pick, which the ACK has not yet updated, so it picks on from the old flight and writes a flight of 2 where the reference has 1. In the engine this segment would be longer than the MSS by the acknowledged bytes, and an expiry check on the old row would fire a timeout that the ACK had stopped. A copy of the model without the stall whose service checks see the S2 result passes (3,168,000 states), so the stall is the price of forming those checks without the S2 forward. This trace stays in the build folder, because the engine testbench cannot place a service event on a chosen cycle, and it is not yet a testbench case.

No other counterexample was found in the correct models.

Rules the specification leaves open
-----------------------------------

The models use these rules. Each is needed by the RTL as well.

#. A duplicate acknowledgment is an ACK of the current connection whose acknowledgment equals ``snd_una`` while ``snd_max`` is above ``snd_una``. Go-back-N leaves ``snd_nxt`` at ``snd_una``, so bytes in flight are counted to ``snd_max``, not to ``snd_nxt``.
#. The duplicate count saturates at three. A timeout clears it.
#. An accepted ACK above ``snd_nxt`` (after go-back-N) also moves ``snd_nxt`` up to it.
#. In ESTABLISHED, the engine takes an ACK or RST only when its sequence number equals ``rcv_nxt``, the host's ISS + 1. Others are ignored, because the board's window is zero.
#. In SYN_SENT, a SYN-ACK or ACK whose acknowledgment is not ISS+1 is answered with a RST at that acknowledgment, and the SYN is sent again only by the retransmit timer. An ACK without SYN whose acknowledgment is ISS+1 is ignored.
#. In SYN_SENT, a RST is taken only when it has ACK set and acknowledges ISS+1. It moves the connection to HOLDOFF.
#. In CLOSED and HOLDOFF every received segment is ignored.
#. The resume point R is the engine's ``snd_una`` when the SYN-ACK arrives. The engine places it in the header descriptor, because the router's una can lag the engine's. The router's una never exceeds the engine's, so the bytes from R's anchor up are still in the ring.
#. The stager skips the walk and sends F = R when R is below the router's una, because the host has acknowledged that header already. A walk stops after 33 records in any case.
#. The router counts records waiting for their write report as occupied when it checks ``free``. The formula in the specification uses the reported tail, which would let records queued behind a long read burst overrun the ring.
#. A descriptor made by a received segment (RST or fast retransmit) is dropped when the descriptor FIFO is full. Service events keep two entries free, so this happens only in a burst of received segments, and the timer recovers from it.
#. After an engine reset, descriptors already in the FIFO are still sent. They belong to an old ISS, so the host refuses or ignores them.

Trace files
-----------

Every counterexample of a mutation is written to ``tests/cases/formal/NAME.trace`` by ``formal/trace.py``, except that of ``pipeline_no_service_stall``, which stays in the build folder. A line that begins with ``#`` is a comment. The first comments name the mutation and the model, and the last gives the property that failed.

Every other line is one step. Its first field is the clk62 cycle in pipeline traces and the step number in message traces, and the second is ``conn=N``. The message model has one connection, which the testbench may map to any. The rest names the event.

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``ack``, ``service``, ``service due``
     - pipeline event issued in S0 in that cycle. ``due`` marks a service event whose timer, if on, has expired
   * - ``idle``
     - no event in that cycle, or nothing left to do
   * - ``router record offset=O length=L``
     - the router starts writing a record at stream offset O
   * - ``router written tail=T``
     - the controller reports the record written and the tail becomes T
   * - ``engine open epoch=E una=U``
     - the engine sends a SYN with a new ISS E
   * - ``engine send seq=P``
     - the engine queues the segment at position P (1 is the header)
   * - ``engine timeout syn``, ``engine timeout snd_nxt=P``
     - the retransmit timer expires
   * - ``engine reset``, ``host reset``
     - a clk62 reset, or an abort of the host socket
   * - ``stager send KIND``
     - the stager sends the oldest descriptor
   * - ``host receive MSG``, ``board receive MSG``, ``network lose MSG``
     - a segment is delivered or lost

A message is written as its kind (``syn``, ``header``, ``data``, ``rst``, ``synack``, ``ack``) followed by ``epoch=E`` (the board ISS), ``seq=P`` (a board position, or the acknowledged position for ``ack`` and ``synack``), ``hiss=H`` (the host ISS it carries or acknowledges), ``resume`` and ``first`` for a header, ``byte`` for data, and ``ack`` for a RST with ACK set. A testbench maps epoch E to an ISS of its choice, position P to ISS + P (header) or ISS + 17 + (P - 2) and each byte to its record data.

.. list-table::
   :header-rows: 1

   * - Trace
     - Mutation
     - Failure
   * - ``pipeline_no_s2_forward``
     - S1 does not take the S2 compute result
     - ACKs on one connection in consecutive cycles lose an update
   * - ``pipeline_no_s3_forward``
     - S1 does not take the S3 row
     - ACKs two cycles apart lose an update
   * - ``pipeline_no_write_forward``
     - S1 does not take the row written on the previous edge
     - an ACK three cycles behind another takes the undefined row of a RAM read that met a write
   * - ``message_early_tail``
     - the router reports the tail when it starts a record
     - the resume walk reads a record that is not yet written
   * - ``message_no_syn_sent_rst``
     - SYN_SENT ignores an unacceptable ACK
     - after an engine reset the host keeps the old connection, and the stream never completes
   * - ``message_no_reserve``
     - ``free`` leaves out the anchor reserve
     - the router overwrites the record that holds R's anchor
   * - ``message_walk_acknowledged_header``
     - the stager walks for every header
     - the walk starts at a record above R
