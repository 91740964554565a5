# Top-level testbench

The testbench `tb_top` drives `readout_top` through pin-level models of everything on the board: two front-end cables, four RGMII PHYs with a surface host behind each, and the two SRAMs. It is written from the specification, and every byte stream that the hosts receive is compared with the reference model.

You run one case with

    tb/top/run.sh smoke          # or a path to a case file

The script runs `python3 -m model.case`, builds the simulator with Verilator (cached under `build/tb/obj-<hash>`, keyed on the content of every source, the flags and the Verilator version), runs it with the plusargs from `tb_args.txt`, and then runs `python3 -m model.check`. The outputs are in `build/tb/run/<case>/`. It ends with `N passed, N failed` and exits non-zero on any failure. The environment variable `CLEAR_WORDS` sets the SRAM clear length of the build (default 4096, which keeps short runs short), `TB_TIMEOUT` limits the simulation in seconds (default 3600), and `TB_BUILD_DIR` moves the builds and runs of this script and of `loopback.sh` to another folder than `build/tb`, so that two people can run cases at once.

## Models

| Model | File | Behaviour |
|---|---|---|
| Front end | `frontend_model.sv` | Sends `lane<n>.txt` with its own 8b/10b encoder, bit `a` first at 400 Mb/s. The 200 MHz forwarded clock is shifted by a quarter period, so each edge is in the middle of a bit. K28.5 between fragments. Holds a fragment start while the throttle, seen 20 µs late, is high. |
| PHY and host | `rgmii_host.sv` | Samples TXD and TX_CTL 2 ns after each TXC edge and checks preamble, gap, length and FCS. Drives RXD and RX_CTL from its own 125 MHz clock, with RXC 2 ns late. The host answers ARP and echo, and runs a TCP receiver per connection: SYN-ACK with MSS 1460, window scale 7 and window 65535, a 64 KiB scaled window, delayed ACK on every second full segment or after the delay, immediate ACK on a gap or a duplicate, and an out-of-order buffer. A SYN for an established connection gets the old connection's ACK, and a RST with seq equal to rcv_nxt closes it. |
| SRAM | `sram_model.sv` | 512K x 36, address and command at edge n, write data at edge n+2 with byte writes, read data from 3.2 ns after edge n+2 to 1.5 ns after edge n+3. It sees every FPGA pin 4.5 ns late and its data reaches the FPGA 0.5 ns after it drives. Contents are random at power-up. |
| Delay | `delay_line.sv` | Transport delay used for board traces and the throttle. |

Byte lane k of an SRAM is `dq[9k+7:9k]` with its parity bit on `dq[9k+8]`, written under `bw_n[k]`.

The host also sends register-gateway datagrams to UDP port 7000 of the board, each from its own source port (50000 plus the datagram's number on that host) and with a correct UDP checksum. Every answer must come from port 7000 to that source port, hold exactly one 64-bit answer per command, and repeat the control and address fields. A write must repeat its data, and a read returns the register, which is compared with the expected value when the case gives one. A read request carries 0x5A5A5A5A in its data field, so an answer that only echoes the request is caught. A datagram that is not answered by the end of the run fails the test.

At each opening the host reads R from the resume header. R must be zero on the first opening of a connection, and on a later one it must not exceed the stream offset up to which the host acknowledged the previous opening, because the board resumes at its last acknowledged byte.

A frame in either direction that begins or ends while its port is dark, or while `phy_reset_n` is low, is lost whole, because a PHY sends nothing that it did not see start. The host prints a note for a frame from the board that began while `phy_reset_n` was low and ended after it rose.

The host checks the IP header checksum, the TCP checksum, the ICMP checksum, the addresses and ports, the IP identification, DF flag and TTL of every TCP frame, a zero window in every segment, the SYN options, and that a resent byte equals the byte first received. Any such error, and any FCS, preamble or gap error on a frame from the board, fails the test. On an opening's close and at the end of the run the host writes the bytes it delivered in order to `recv<c>_<k>.bin`, k counting from 0.

The SRAM model flags contention when, taking the 4 ns FPGA clock-to-pad delay into account, the FPGA drives the bus at the FPGA pad or at the SRAM pins while the SRAM drives it. The bus is pulled up, so the FPGA is seen driving whenever the bus is not all ones at 3.3 ns after its clock edge (a word with good byte parity is never all ones). A write whose data the FPGA does not drive is also an error.

## Plusargs

Times are in microseconds. Counts and opening numbers start at 1 for segments and frames and at 0 for openings. List arguments take several entries separated by commas.

| Plusarg | Default | Meaning |
|---|---|---|
| `+outdir=DIR` | `.` | folder of the lane files and the received streams |
| `+run_us=T` | 2000 | simulated time before the end-of-test summary |
| `+seed=N` | 1 | seed of the SRAM power-up contents (`+sram_seed=N` overrides it) |
| `+clk25_ppm=X` | 30 | frequency offset of the 25 MHz oscillator |
| `+ppm_dclk_l=X`, `+ppm_dclk_r=X` | 100, -100 | frequency offset of each cable's forwarded clock |
| `+ppm_rx_clk<p>=X` | 100, -100, 50, -50 | frequency offset of the clock of PHY p |
| `+ack_delay_us=T` | 40 | delayed-ACK time of the hosts (a common host uses 40 ms, the default is shortened for short runs) |
| `+drop_seg=c:k,...` | none | the host drops the k-th data segment of connection c |
| `+bad_fcs=p:k,...` | none | the k-th frame that PHY p sends to the board has a bad FCS |
| `+host_reset=c:t,...` | none | the host resets connection c at time t |
| `+link_dark=p:t1:t2,...` | none | port p loses every frame in both directions from t1 to t2 |
| `+ping=p:t,...` | none | host p sends an ARP request and an echo request to the board at t, and fails unless both are answered |
| `+cable_pull=s:t:d[:1],...` | none | cable s (`l` or `r`) stops its forwarded clock at t for d |
| `+fe_settle_us=T` | 20 | idles after a restarted clock before fragments resume |
| `+sram_flip=s:w:b[:n],...` | none | SRAM s (`a` or `b`) flips bit b of word w after the n-th write to it (default 2, the first write after the clear) |
| `+gw=p:t:ctl:addr:data[:n];...` | none | host p sends gateway commands at t, see below |
| `+gw_lost=p:t,...` | none | the datagram that host p sends at t must not be answered, because the board drops its frame |
| `+openings=N` | none | every connection must end the run with exactly N openings |
| `+rcvbuf=c:b,...` | 65536 | receive buffer of connection c in bytes, a multiple of 128, which is also its window |
| `+stall=c:t1:t2,...` | none | the application of connection c stops reading at t1 and reads everything at t2, see below |
| `+persist_limit_us=T` | 1200 | longest wait for a persist probe while a stalled connection advertises a zero window |
| `+late_ack=c:t1:t2:d,...` | none | every ACK that the host builds for connection c between t1 and t2 leaves d late |
| `+trace_conn=c,...` | none | prints every segment that connection c receives and every ACK it sends, by stream offset |
| `+measure_us=t1:t2` | none | window for the rate figures, see below |
| `+sample_us=T` | 10 | period of the ring-use samples |
| `+catchup_bytes=N` | 16384 | ring use above which a connection counts as catching up |
| `+throttle_expect=N` | none | which throttles must assert after the SRAM clear, bit 0 left and bit 1 right, each other throttle must stay low and each must be released by the end |
| `+sram_flip_at=s:w:b:t,...` | none | SRAM s flips the stored bit b of word w at time t |
| `+sram_read_flip=s:w:b:t,...` | none | SRAM s flips bit b of word w in the first read of that word at or after t, without storing it |
| `+edge_fault` | none | self-test: the host records every right edge as one MSS above what it has received, whatever it advertises, so that the window check must fail |
| `+lb_throttle=t1:t2` | none | loopback only: asserts the left throttle from t1 to t2 |
| `+lb_inject=NAME` | none | loopback only: plants one fault (`tcp_sum`, `ip_sum`, `fcs`, `window`, `turnaround`, `undriven`, `lane_bit`) |

The gateway entries are separated by semicolons, and the entries of one host with the same time go into one datagram in the order written. The fields `ctl`, `addr` and `data` are hexadecimal. The control byte is sent with bit 7 cleared, and the answer must carry `ctl` exactly, so you write bit 7 set where you expect the error answer (an unmapped address or a write to a read-only register). For a write, `data` is written and must come back. For a read, `data` is the expected value, `x` leaves it unchecked and `+` requires a value above the previous read of the same address on that host, as a growing counter gives. The optional `n` repeats the command n times, and with n of 0 the datagram carries no command and must be answered with an empty one. Every read is printed with its answer.

A cable pull waits until every lane of the cable has ended its fragment and sent eight idles, then stops the clock low at a character boundary. With the fourth field set to 1 the clock stops at the next character boundary inside a fragment, and each cut fragment is sent again whole after the restart. Note that a fragment whose end character went out less than eight idles before the cut is also sent again, and if the receiver had already committed it, the stream holds it twice.

With `:1` the cut waits until no lane of the cable has ended a fragment within the last eight characters and at least one lane is inside a fragment, so that no fragment is both committed by the receiver and sent again. A lane file line can carry several `V` tokens, and the fragment kind `lock` of the case files uses this for a burst of 40 violations on every other character, which makes the lane lose lock, and gives the next fragment at least 16 idles to lock again.

The front end reacts to the throttle 20 µs after each change (the parameter `THROTTLE_DELAY_NS`). During a pull and for `fe_settle_us` after it, no fragment starts, so a pull loses no data.

## Case keys

Besides the lanes, bad fragments and testbench settings, a case file can carry these keys, which `model.case` and `model.check` read.

| Key | Meaning |
|---|---|
| `stream_map` | stream table entries, stream to connection, that the case writes through the gateway before the first fragment arrives. The model routes with them. |
| `stream_order` | `true` checks each stream's records, whole and in order, in whichever connections carried them (at most two, one after the other), and leaves the interleave of streams in one connection free. Use it where the stream table changes in mid-traffic. `"restart"` also splits each connection into epochs at every opening that resumes at zero, allows a record cut at the end of an epoch, and allows one run of records to be missing from each stream, as a board restart loses the records that it held. |
| `sram_flips` | stored bit errors, each `{"conn", "offset", "bit", "at_us"}`. The case writes `+sram_flip_at` for the word and bit that hold the byte, and the model expects the byte flipped, because a repeated parity error sends the data as read. Place the flip after the byte is written and before its first fetch that reaches the host, for example during a dark period. |

The bad fragment kind `lock` sends 40 violations on every other character from byte 4, so the payload must be at least 80 bytes long.

## Stalls and late acknowledgments

A stalled connection keeps receiving while its application does not read, so its advertised window is the free part of its buffer, rounded down to the scale of 128 bytes, and reaches zero when the buffer is full. Bytes beyond the free buffer are dropped and acknowledged at once. A segment of one byte that arrives while the host advertises a zero window counts as a persist probe, and its byte is taken while the buffer still has room. The host fails the run when a zero window lasts longer than `persist_limit_us` without a probe, when a stalled connection saw no probe at all, or when any segment ends beyond the highest right edge that the host has advertised, other than a one-byte probe at that edge. At t2 the host reads everything and sends a window update at once.

A late ACK is built at the usual time and carries the acknowledgment of that moment, but it waits d in a queue of its own before it joins the port's frames, so the ACKs of one connection keep their order.

## Figures

The testbench records figures as seen at the pins. The first SYN of any host marks the end of the SRAM clear. From then on, the SRAM models count every byte written under its byte enable per ring (word address bits 18:14), and every 10 µs the testbench takes the ring use of each connection as the bytes written to its ring less the stream offset that its host has acknowledged. This is at most a few bytes above the board's own `tail - una`, by the acknowledgments still on the wire. The peak ring use is given per connection with its time, and the last time that the ring use was above `catchup_bytes`, from which the catch-up time after a dark period follows.

Between the two times of `measure_us` the testbench also takes the delivered rate per connection (stream offset reached in order), the total against 2.56 Gb/s, the bytes the front ends sent in data characters, and the SRAM A command cycles. An idle cycle between two commands of opposite direction counts as a turnaround. The scheduler efficiency is the data words over the data words and turnarounds, and the words per direction are the data words over the direction changes.

The throttle pins are watched from the end of the SRAM clear, with the number of assertions and their total length per cable.

## Register and reset cases

These cases drive the board through the register gateway while every connection carries traffic. Their streams are checked against the model like any other case, because a reset costs no byte.

| Case | Stimulus | Required beyond the streams |
|---|---|---|
| `top_gateway` | reads of ID, VERSION, STATUS, the port settings and timers, STREAM entries 5 and 37, counters 36 + p and 40 + p read twice, a write and read back of COALESCE_US, a write to an unmapped address and to ID, a read of an unmapped address, a datagram of 184 commands (1,472 bytes) and an empty one | every answer as given, one opening per connection |
| `top_engine_reset` | CONTROL bit 0 set at 300 µs and cleared at 340 µs, with STATUS read during and after the reset | STATUS 0x0FFF during the reset and 0xFFFF after it, exactly two openings per connection (the host's acknowledgment of the old connection must be cleared by the board's RST) |
| `top_rx_reset` | host 2 sends a datagram of 180 commands at 300 µs, and host 0 sets CONTROL bit 6 at 304 µs and clears it at 330 µs | the long datagram is never answered, a later one from host 2 is, one opening per connection |

The CI case `ci_top` adds a cable pull, a zero-window stall with persist probes, a host that acknowledges late and an engine reset, and runs in a few minutes. The full-length cases (rate, outage, throttle, resets, stalls, parity, stream table, cable faults) and their figures are in `runs/top_cases/README.md`.

The engine and receive reset cases run the hosts with a 30 µs delayed acknowledgment, so that most resume points lie above zero and acknowledgments flow while the receive side is held in reset.

## Loopback test

`tb/top/loopback.sh` checks the models against each other before the RTL exists. The front ends feed the ECP5 cell models (ECLKSYNCB, CLKDIVF, IDDRX2F) and a comma-aligning 8b/10b decoder that compares every good fragment with the lane file. Host 0 talks to a scripted board that opens four connections and exercises drops, a dark period, a host reset, a half-open connection after a board restart, delayed and immediate ACKs, ARP and echo both ways and a bad FCS. The SRAM model is driven by a scripted controller through ODDRX1F and IDDRX1F cells with the timing of the specification, and a flipped bit must appear exactly once. The script then plants one fault per run (bad TCP checksum, bad IP checksum, bad FCS, a segment beyond the window, a missing turnaround cycle, undriven write data and a wrong bit on a lane) and requires that the matching check fails.
