Reference Model
===============

The Python package ``model`` is the reference for every byte stream that the board delivers. It models the front-end fragment sources, the router's order rule, the retransmission rings with their anchors, the TCP sender of every connection, a network with drops, reordering, delay and dark periods, and a surface host that behaves like a common TCP receiver. The RTL must deliver exactly the byte streams that the model gives for the same lane input.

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
