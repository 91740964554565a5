Reference Model
===============

The Python package ``model`` is the reference for every byte stream that the board delivers. It models the front-end fragment sources, the router's order rule, the retransmission rings with their anchors, the TCP sender of every connection, a network with drops, reordering, delay and dark periods, and a surface host that behaves like a common TCP receiver. The RTL must deliver exactly the byte streams that the model gives for the same lane input.

The package uses the Python standard library only. Every time in the model is an integer number of nanoseconds (the argument ``now`` included), and every offset is a 64-bit stream offset unless the name says sequence number.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``model.record``
     - ``crc32(data) -> int``, ``build_fragment(stream, seq, payload) -> bytes`` (header, payload and CRC, that is the record), ``fragment_ok(data) -> bool``, ``resume_header(r, f) -> bytes``, ``parse_records(data) -> list[(stream, seq, payload)]``
   * - ``model.frontend``
     - ``LaneSource(lane, seed, ...)``, fragments of streams 4n to 4n+3 in turn, with optional bad fragments
   * - ``model.router``
     - ``DEFAULT_TABLE``, ``route(lanes, table) -> dict[conn, bytes]``, the connection byte streams, and ``Ring``, one connection's ring with ``tail``, ``una``, ``free()``, ``write_record(record) -> bool``, ``anchor(block)`` and ``first_record_at_or_after(r) -> int``
   * - ``model.tcp``
     - ``Sender``, the engine's rules for one connection, and ``Host``, the surface receiver
   * - ``model.network``
     - ``Network``, per-port links with drop probability, reordering, delay and dark periods
   * - ``model.sim``
     - ``Simulation``, the whole board with hosts, and its command line

``Sender`` takes events and returns the segments it sends. Its methods are ``on_tail(tail)``, ``on_segment(segment, now)``, ``on_timer(now)``, ``on_outage()`` and ``on_return(now)``, and its attributes include ``state``, ``snd_una``, ``snd_nxt``, ``snd_max``, ``cwnd``, ``ssthresh``, ``rto`` and ``dup_acks``. Segments are ``model.tcp.Segment`` records with ``conn``, ``flags``, ``seq``, ``ack``, ``window``, ``options`` and ``payload``.

Records and lanes
~~~~~~~~~~~~~~~~~

``parse_records`` raises ``ValueError`` when the data does not end on a record boundary or a record fails its CRC (``check_crc=False`` skips the CRC). ``parse_resume_header(data) -> (r, f)`` and ``record_starts(data)`` are also provided.

``LaneSource(lane, seed, count=None, length=(56, 1024), idles=(2, 2), bad=None)`` draws payload lengths and idle counts uniformly from the inclusive ranges. ``bad`` lists ``(index, kind)`` or ``(index, kind, byte)`` entries, or dicts with the same keys. A bad fragment takes its place in the stream rotation and uses up its sequence number, so the router counts a gap after it. ``fragments()`` gives ``Fragment`` objects (``stream``, ``seq``, ``idles``, ``data``, ``kind``, ``violation``, ``good``), ``records()`` the good records and ``lines()`` the lines of the lane file. ``take()`` draws the next fragment of an unbounded source.

.. list-table::
   :header-rows: 1

   * - Kind
     - Fragment as sent
   * - ``crc``
     - last CRC byte XORed with 0x5A
   * - ``length``
     - length field one above the bytes sent, with a CRC that matches the bytes sent
   * - ``code``
     - code violation in place of byte ``byte`` (default 4 + L/2)
   * - ``noend``
     - no K29.7 after the fragment

Router and rings
~~~~~~~~~~~~~~~~

``DEFAULT_TABLE`` is a tuple of 256 ``(enable, conn)`` pairs. ``route`` takes a list of lanes, each a ``LaneSource`` or a sequence of records, drops records that fail ``fragment_ok`` or name a disabled stream, and serves the lanes round robin one record at a time. It returns all 32 connections, empty ones included.

``Ring(size=131072, reserve=2054)`` also has ``acknowledge(una)``, ``read(offset, length)``, ``occupancy()``, ``peak`` (the largest ``tail - una`` after a write) and ``history`` (every byte ever written). ``una`` can be set directly. ``anchor(block)`` returns a ring offset. ``first_record_at_or_after(r)`` walks from the anchor of R's block and returns R itself when R equals ``tail``.

Sender
~~~~~~

``Sender(conn, ring=None, mss=1460, rto_min_us=200, rto_max_us=1000, rto_init_us=1000, coalesce_us=100, holdoff_us=1000, pull=False, enabled=True, outage_retransmit=False)``. The RTO values are held in ticks of 1,024 ns, rounded up from the microsecond values (200 µs gives 196 ticks), and ``rto`` is in ticks. ``on_tail(tail, now=0)`` also takes the arrival time, which starts the coalescing wait.

A CLOSED sender opens at the first ``on_timer`` at or after ``open_at`` (0 after construction), with ISS equal to ``now // 16`` modulo 2^32. ``next_timer()`` gives the next time at which ``on_timer`` has work. The resume point is the ring's ``una`` when the SYN-ACK arrives. A sender built without a ring sends zeros as payload and takes F equal to R.

With ``pull=False`` every event returns all segments that the rules allow at once. With ``pull=True`` the events return only control segments (SYN, ACK, RST), persist probes and fast retransmissions, and you take data segments one at a time with ``pick(now)``, as the engine's service events do. ``outstanding()`` tells whether data is unacknowledged.

``outage_retransmit=True`` selects the first outage rule, described under `Outage recovery`_, which the specification no longer uses.

Host and network
~~~~~~~~~~~~~~~~

``Host(port=0, window=65536, wscale=7, mss=1460, ack_delay_us=40000, seed=1)`` serves the eight connections of one port, keyed by connection number. It acknowledges at once when more than one MSS has arrived since its last acknowledgment, when data arrives beyond a hole or fills one, and when data is a duplicate, and otherwise after ``ack_delay_us``. It advertises ``window >> wscale``. A SYN for a connection that it holds ESTABLISHED is answered with an acknowledgment of the old connection, and a RST closes a connection only when its sequence number equals ``rcv_nxt``. A segment for an unknown connection is answered with a RST. ``reset_connection(conn)`` returns the RST to send, ``die()`` and ``restart()`` drop all state, and ``openings(conn)`` lists the bytes received on each opening.

``Network(seed=1, ports=4, delay_us=250, drop=0.0, drop_to_host=None, drop_to_board=None, reorder=0.0, reorder_us=50, dark=(), bursts=())`` has one method, ``transit(port, way, sent, wire_ns) -> arrival or None``. A reordered frame is held back by up to ``reorder_us``. A ``dark`` entry ``(port, start_ns, end_ns)`` (port ``None`` for every port) loses every frame in both directions whose time on the link overlaps it. A ``bursts`` entry loses the frames that enter the link toward the host inside it, as a full switch queue does. Each port and direction has its own random generator seeded from ``seed``.

Simulation
----------

``Simulation`` models the board at the level of frames and records. Each lane sends a fragment in L + 10 character times plus its idles, at 25 ns per character, and commits good fragments into a 4 KiB lane FIFO. The router serves the FIFOs round robin and takes 16 ns per word, about half of the SRAM bandwidth. A lane whose record does not fit in its ring waits. The throttle follows the specification and a lane sees it 20 µs late, between fragments. Each port sends on a 1 Gb/s link in which a segment of P payload bytes occupies P + 78 byte times (P + 86 for a SYN, at least 84), and the port picks segments round robin across its connections when the link is free. The engines have no pipeline delay, so segment timing differs from the RTL while the byte streams do not. The outage supervisor checks each port every 10 µs.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 -m model.sim --run-ms 200``
     - full load, every lane at its largest record and fewest idles
   * - ``--drop P``, ``--reorder P``, ``--delay-us D``
     - random loss and reordering on every port in both directions, one-way delay
   * - ``--outage START_MS LENGTH_MS``
     - dark period on every port
   * - ``--length MIN MAX``, ``--idles MIN MAX``
     - record and idle ranges of every lane
   * - ``--saturate``
     - streams 0 to 15 onto the eight connections of port 0, two streams each, to load one port beyond its link
   * - ``--case CASE --outdir DIR``
     - run a test case and write the model's own ``recv<c>_<k>.bin``

The command prints the offered and delivered rates after 10 ms of warm-up, bytes lost, the largest ``tail - una`` of every connection, throttle assertions and the senders' and supervisor's counters. It exits with 1 when a byte is lost or a received stream differs from its ring. The run goes on after the end of the lane input until every ring is acknowledged (``--drain-ms`` limits it).

``python3 -m model.scenarios [NAME ...]`` runs the worked cases ``host_reset``, ``host_restart``, ``board_reset``, ``engine_reset`` and ``queue_drop`` and ends with ``N passed, N failed``.

Test-case files
---------------

A top-level test case is a JSON file in ``tests/cases/``. The command ``python3 -m model.case CASE OUTDIR`` writes the lane stimulus and the expected streams for it, and ``python3 -m model.check CASE OUTDIR`` compares what the testbench received with them.

.. list-table::
   :header-rows: 1

   * - File in OUTDIR
     - Contents
   * - ``lane<n>.txt``
     - one line per fragment: ``IDLES HEXBYTES`` with optional ``V<i>`` (a code violation in place of byte i) and ``N`` (no end character), where IDLES is the number of K28.5 characters sent before K27.7 and HEXBYTES are the bytes between K27.7 and K29.7 as sent
   * - ``expect<c>.bin``
     - the byte stream of connection c, every record in order
   * - ``tb_args.txt``
     - plusargs for the top-level testbench, one per line
   * - ``recv<c>_<k>.bin``
     - written by the testbench: the bytes that the host received in order on the k-th opening of connection c, starting with its resume header

The check parses each resume header, takes R and F, and requires that every received opening equals the expected stream from R on, that F is a record start at or after R, and that the received data together cover the expected stream up to the length the case requires.

Case schema
~~~~~~~~~~~

Unknown keys are an error.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
     - Default
   * - ``seed``
     - seed of every lane source
     - 1
   * - ``lanes``
     - one object for every lane, or a list of eight, with ``fragments`` (count), ``length`` ([min, max] payload bytes) and ``idles`` ([min, max], at least 2)
     - 1 fragment, [56, 1024], [2, 2]
   * - ``bad_fragments``
     - list of ``{"lane", "index", "kind"}`` with ``kind`` one of ``crc``, ``length``, ``code``, ``noend`` and optional ``byte`` for ``code``
     - none
   * - ``disabled_streams``
     - stream numbers whose table entry is disabled
     - none
   * - ``testbench.drop_segments``
     - list of ``{"conn", "k"}``: the host side loses the k-th segment with payload that reaches it on connection c, counting from 1 and including the resume header
     - none
   * - ``testbench.bad_fcs``
     - list of ``{"port", "k"}``: the k-th frame that the host sends on the port, counting from 1, carries a bad FCS
     - none
   * - ``testbench.ppm``
     - offsets of ``rx_clk0`` to ``rx_clk3``, ``dclk_l``, ``dclk_r`` and ``clk25`` in ppm. The model has no clock offsets
     - none
   * - ``testbench.ack_delay_us``
     - delayed-acknowledgment time of the hosts
     - 40,000
   * - ``testbench.run_us``
     - length of the testbench run
     - 2,000
   * - ``testbench.plusargs``
     - further plusargs passed to the testbench as written, for events that leave the expected streams unchanged (host resets, dark links, cable pulls at a fragment boundary, pings, register datagrams with ``+gw``, ``+gw_lost`` and ``+openings``), listed in ``tb/top/README.md``
     - none
   * - ``testbench.lead_in_us``
     - idle time added before the first fragment of every lane, at 40 characters per µs, so that the board has locked its PLL and aligned its cables first
     - 80
   * - ``description``
     - free text
     -

``tb_args.txt`` holds ``+seed=S``, ``+run_us=T``, ``+ack_delay_us=D``, one ``+drop_seg=C:K`` per dropped segment, one ``+bad_fcs=P:K`` per bad frame and one ``+ppm_<clock>=N`` per offset. The check requires the whole expected stream of every connection, so the run must be long enough for the last retransmission. A connection with an empty expected stream passes with no file or with openings that hold only their header.

Model decisions
---------------

Where the specification leaves a choice open, the model takes these.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice in the model
   * - RST acceptance
     - only a RST whose sequence number equals ``rcv_nxt`` (IRS + 1) is in range, because the board's window is zero. In SYN_SENT a RST that acknowledges ISS + 1 also moves to HOLDOFF
   * - resume header
     - sent as soon as the connection is ESTABLISHED, without waiting for coalescing
   * - bytes in flight
     - ``snd_nxt - snd_una`` for the usable window, the duplicate test and the halving, and ``snd_max - snd_una`` for keeping the retransmit timer running
   * - host window
     - the SYN-ACK window is taken unscaled, later windows are scaled
   * - persist probe
     - a timeout with a zero window sets ``snd_nxt`` back to ``snd_una`` and sends one byte there, which counts in ``snd_max``, without changing ``cwnd``
   * - RTT sample
     - taken from data segments only, not from the handshake. Each opening starts again with the initial RTO, ``cwnd`` of ten MSS and ``ssthresh`` of 131,072
   * - silence
     - counted only while some connection of the port has unacknowledged data
   * - data segment flags
     - ACK only

Outage recovery
---------------

Under the first rule a timeout during a declared outage sent go-back-N into the dark link. When the link came back, the last such burst reached the host, and the restart from ``snd_una`` at the first frame sent the same bytes again. The host acknowledged each duplicate at once, the third duplicate acknowledgment triggered a fast retransmission with ``ssthresh`` of half a small flight, and the connection then climbed from two MSS in congestion avoidance while its input continued. With a 10 ms outage on every port at full balanced load, the peak ``tail - una`` reached the throttle point. The specification now has a timeout during a declared outage restart the timer and send nothing (``outage_retransmit=False``, the default), so the return is found by the ARP probes alone and the peak stays below the throttle point. The figures are recorded in ``runs/model/README.md``.
