import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ces_model as m
import gen_cases as g


def bench(paths=16, phase=1237):
    test_bench = g.Bench(paths, "unit", seed=1, ref_phase=phase)
    test_bench.power_up()
    return test_bench


# SIZES AND ADDRESSING

@pytest.mark.parametrize("paths, depth, half, stride", [(12, 341, 21, 21), (16, 256, 16, 16), (24, 170, 10, 10)])
def test_sizes(paths, depth, half, stride):
    sizes = m.Sizes(paths)
    assert (sizes.depth_words, sizes.half_words, sizes.stride) == (depth, half, stride)


@pytest.mark.parametrize("length, size", [(1, 8), (4, 8), (5, 12), (124, 128), (256, 260)])
def test_slot_size(length, size):
    assert m.slot_size(length) == size


def test_slot_words_and_banks():
    model = m.CesModel(16)
    model.cfg[3].rx_len = 124
    assert model._slot_word(3, 0, 0) == (768, 0)
    assert model._slot_word(3, 15, 127) == (3 * 256 + 255, 7)
    model.cfg[3].rx_len = 32
    assert model._slot_word(3, 1, 0) == (768 + 4, 4)
    assert model._slot_word(3, 1, 4) == (768 + 5, 0)


def test_gray_round_trip():
    assert m.gray(5) == 7
    assert m.gray_to_binary(7) == 5
    for value in (0, 1, 2, 0x7FFFFFFF, 0xFFFFFFFF, 0x12345678):
        assert m.gray_to_binary(m.gray(value)) == value


# RESETS AND TIMESTAMP UNIT

def test_tready_rises_one_edge_after_release():
    model = m.CesModel(16)
    outputs = []
    for cycle in range(10):
        outputs.append(model.tready)
        model.step(m.Stim(core_rst_n=int(cycle >= 4), ref_rst_n=0))
    # the synchronizer releases at edge 6 and the ready flop loads at edge 7
    assert outputs == [0, 0, 0, 0, 0, 0, 0, 1, 1, 1]


def test_timebase_valid_after_four_good_steps():
    model = m.CesModel(16)
    valid = []
    for cycle in range(30):
        model.step(m.Stim(core_rst_n=int(cycle >= 4), ref_rst_n=int(cycle >= 13)))
        valid.append(model.tb_valid)
    # ref_alive is set at edge 15, then steps at edges 16..19 are good
    assert valid.index(1) + 1 == 19


def test_time_follows_counter_through_synchronizer():
    test_bench = bench()
    model = test_bench.model
    history = []
    for _ in range(200):
        history.append((model.counter, model.T))
        test_bench.tick()
    # S1 samples the counter at one edge, and T shows it two edges later
    for index in range(2, len(history)):
        assert history[index][1] == history[index - 2][0]


def test_time_change_prediction_matches_model():
    test_bench = bench()
    test_bench.run(100)
    model = test_bench.model
    start = test_bench.cycle
    predicted = g.time_change_edges(test_bench, start, start + 300)
    seen = set()
    for _ in range(300):
        before = model.T
        test_bench.tick()
        if model.T != before:
            seen.add(model.edge)
    assert seen == {edge for edge in predicted if start < edge <= start + 300}


def test_ref_reset_drops_timebase_and_restarts_counter():
    test_bench = bench()
    model = test_bench.model
    test_bench.run(100)
    assert model.tb_valid and model.T > 0
    test_bench.ref_rst_n = 0
    test_bench.tick()
    assert model.alive2 == 0 and model.gray_reg == 0
    assert model.tb_valid == 0
    test_bench.run(12)
    test_bench.ref_rst_n = 1
    test_bench.run(60)
    assert model.tb_valid == 1 and model.T < 10


# NCO AND PI ARITHMETIC

def test_nco_carry_is_registered():
    model = m.CesModel(16)
    model.core_sync1 = model.core_sync2 = 1
    model.core_rst_n = model.ref_rst_n = 1
    model.F[0] = 1 << 31
    enables = []
    for _ in range(6):
        model._core_edge(m.Stim())
        enables.append(model.rclk & 1)
    assert enables == [0, 1, 0, 1, 0, 1]


def run_pi(model, path, errors, kp, ki, fnom=1000):
    model.kp, model.ki = kp, ki
    model.emax = 0
    model.tb_valid = 1
    model.cfg[path].fnom = fnom
    model.offset[path] = 0
    model.offset_valid[path] = True
    results = []
    for error in errors + [None, None, None]:
        if error is not None:
            event = m.Event(path, 0, None, 0, False, 0)
            model.p1 = (event, error & m.MASK32)
        else:
            model.p1 = None
        model.p0 = None
        model._pi(1)
        results.append((model.I[path], model.F[path]))
    return results


def test_pi_shift_floor_and_clamp():
    model = m.CesModel(16)
    results = run_pi(model, 2, [40, -41], kp=1, ki=2)
    # 40: eI 10, eP 20; -41: eI -11, eP -21 (arithmetic shifts round down)
    assert results[1][0] == 10
    assert results[2] == (-1, 1000 + 10 + 20)
    assert results[3][1] == 1000 - 1 - 21


def test_pi_integrator_saturates_and_frequency_clamps():
    model = m.CesModel(16)
    step = 0x7FFFFFFF
    results = run_pi(model, 0, [step, step, step], kp=0, ki=0, fnom=5)
    assert [integ for integ, _ in results[1:4]] == [0x7FFFFFFF] * 3
    assert results[4][1] == m.MASK32
    model = m.CesModel(16)
    results = run_pi(model, 0, [-(1 << 31)] * 3, kp=0, ki=0, fnom=5)
    assert [integ for integ, _ in results[1:4]] == [-(1 << 31), -(1 << 31), -(1 << 31)]
    assert results[4][1] == 0


def test_pi_back_to_back_reads_new_integrator():
    model = m.CesModel(16)
    results = run_pi(model, 1, [8, 8, 8], kp=31, ki=0, fnom=0)
    assert [integ for integ, _ in results[1:4]] == [8, 16, 24]


def test_pi_restart_on_large_error():
    model = m.CesModel(16)
    model.emax = 100
    model.tb_valid = 1
    model.offset_valid[0] = True
    model.offset[0] = 50
    event = m.Event(0, 0, None, 0, False, 0)
    model.p1 = (event, 50 + 101)
    model._pi(1)
    assert event.outcome == "restart" and model.offset[0] == 151
    event = m.Event(0, 0, None, 0, False, 0)
    model.p1 = (event, 151 - 100)
    model._pi(2)
    assert event.outcome == "update"


# PLAYOUT, DONE TIMING AND EVENTS

def one_path(test_bench, length=8, slots=4, fill=2, seq=10):
    far = g.FarEnd(0, 0x123, length, seed=3, seq=seq, step=10)
    test_bench.configure(test_bench.setup_path(0, label=0x123, length=length, slots=slots, fill=fill,
                                               fnom=1 << 30, ctrl=1))
    return far


def test_answer_six_cycles_after_request():
    test_bench = bench()
    far = one_path(test_bench)
    test_bench.send(far.frame())
    test_bench.send(far.frame())
    test_bench.drain_ingress()
    test_bench.run(20)
    request = test_bench.cycle
    test_bench.play(0, 8)
    test_bench.run(8)
    answers = [(valid, data) for _, _, valid, data, _ in test_bench.expects[request:request + 16]]
    assert [valid for valid, _ in answers] == [0] * 6 + [1] * 8 + [0] * 2
    assert [data for _, data in answers[6:14]] == far.expected(10)


def test_done_ten_edges_after_last_beat():
    test_bench = bench()
    far = one_path(test_bench)
    test_bench.send(far.frame())
    test_bench.drain_ingress()
    frame = test_bench.model.pending[-1]
    last = test_bench.last_accept
    test_bench.run(12)
    assert frame.done_edge == last + 10
    assert test_bench.record(0).state == m.FILL


def test_late_done_against_slot_start():
    outcomes = {}
    for offset in (2, 1, 0, -1):
        test_bench = bench()
        far = one_path(test_bench)
        test_bench.send(far.frame())
        test_bench.send(far.frame())
        test_bench.drain_ingress()
        test_bench.run(20)
        test_bench.play(0, 16)
        test_bench.run(4)
        test_bench.send(far.frame())
        test_bench.drain_ingress()
        done = test_bench.last_accept + 10
        test_bench.run_until(lambda: test_bench.cycle == done - offset - 1)
        test_bench.play(0, 8)
        test_bench.run(10)
        counters = test_bench.model.counters[0]
        outcomes[offset] = (counters["good"], counters["late"], counters["gap"])
    assert outcomes == {2: (2, 1, 1), 1: (2, 1, 1), 0: (3, 0, 0), -1: (3, 0, 0)}


def test_header_check_drops():
    test_bench = bench()
    far = one_path(test_bench, slots=4, fill=3, seq=100)
    for seq in (100, 101, 101, 104, 99):
        test_bench.send(far.frame(seq))
    test_bench.drain_ingress()
    test_bench.run(20)
    counters = test_bench.model.counters[0]
    assert (counters["good"], counters["dup"], counters["window"], counters["late"]) == (2, 1, 1, 1)


@pytest.mark.parametrize("slots, shift, outcome", [
    (32, -1, "window"), (32, 0, "good"), (32, 1, "good"), (31, 0, "good"), (2, 0, "good"),
])
def test_packet_for_the_slot_that_a_request_frees(slots, shift, outcome):
    test_bench = bench()
    model = test_bench.model
    far = one_path(test_bench, length=4, slots=slots, fill=slots - 1)
    for _ in range(slots):
        test_bench.send(far.frame())
    test_bench.drain_ingress()
    test_bench.run(20)
    assert model.records[0].valid == (1 << slots) - 1
    frame = far.frame(model.records[0].exp_seq + slots)
    test_bench.send(frame)
    test_bench.requests.extend([None] * (3 - shift) + [0] * 4)
    test_bench.drain_ingress()
    test_bench.run(20)
    counters = model.counters[0]
    assert counters[outcome] == (slots + 1 if outcome == "good" else 1)
    assert counters["dup"] == 0


def cut_after_seq(frame, extra):
    return frame[:24 + extra]


@pytest.mark.parametrize("distance", [1, 8, -3, 2])
def test_frame_ending_before_its_header_check_is_a_parse_drop(distance):
    test_bench = bench()
    model = test_bench.model
    far = one_path(test_bench, length=8, slots=8, fill=7, seq=100)
    test_bench.send(far.frame(100))
    test_bench.send(far.frame(102))
    test_bench.drain_ingress()
    test_bench.run(20)
    test_bench.send(cut_after_seq(far.frame(100 + distance, l_bit=1), 2))
    test_bench.drain_ingress()
    test_bench.run(20)
    record = model.records[0]
    assert model.cnt_parse == 1
    assert dict(model.counters[0], good=0) == dict.fromkeys(m.COUNTER_NAMES, 0)
    assert (record.state, record.exp_seq, record.valid, record.last_l) == (m.FILL, 100, 0b101, 0)
    assert not model.pending


def test_frame_ending_before_its_header_check_is_not_adopted():
    test_bench = bench()
    model = test_bench.model
    far = one_path(test_bench, length=8, slots=8, fill=7)
    test_bench.send(cut_after_seq(far.frame(900, l_bit=1), 4))
    test_bench.drain_ingress()
    test_bench.run(20)
    assert model.cnt_parse == 1 and model.records[0].state == m.ACQUIRE


def test_frame_ending_at_its_header_check_is_left_free():
    test_bench = bench()
    far = one_path(test_bench, length=8, slots=8, fill=7)
    test_bench.send(far.frame(100)[:32])
    with pytest.raises(m.Unspecified):
        test_bench.drain_ingress()


@pytest.mark.parametrize("copy_first, gap, counts", [
    (False, 0, (1, 1, 0, 0)), (False, 3, (1, 1, 0, 0)),
    (True, 0, (0, 1, 1, 1)), (True, 3, (1, 0, 1, 0)),
])
def test_wrong_length_copy_of_a_packet_in_flight(copy_first, gap, counts):
    test_bench = bench()
    far = one_path(test_bench, slots=4, fill=1, seq=100)
    test_bench.send(far.frame())
    test_bench.drain_ingress()
    test_bench.run(20)
    good = far.frame()
    copy = far.frame(101, payload=[0x55] * 8, len_field=8 + 15)
    first, second = (copy, good) if copy_first else (good, copy)
    test_bench.send(first)
    test_bench.send(second, gap=gap)
    test_bench.drain_ingress()
    test_bench.run(20)
    test_bench.play(0, 16)
    test_bench.run(10)
    counters = test_bench.model.counters[0]
    assert (counters["good"] - 1, counters["dup"], counters["length"], counters["gap"]) == counts


def test_ready_falls_while_three_words_wait():
    test_bench = bench()
    model = test_bench.model
    far = one_path(test_bench, length=1, slots=32, fill=31)
    test_bench.send(far.frame())
    test_bench.drain_ingress()
    test_bench.run(20)
    bank = model._slot_word(0, 8, 0)[0] % 8
    for distance in (8, 16, 24):
        test_bench.send(far.frame(far.first + distance))
    start = test_bench.cycle
    for edge in range(start, start + 40):
        model.reads.setdefault(edge, []).append(m.Snap(8 * 100 + bank))
    test_bench.run(60)
    ready = [tready for _, tready, _, _, _ in test_bench.expects[start:]]
    assert model.max_fifo == 3
    assert ready.index(0) < 40 and ready[40:] == [1] * 20
    assert model.counters[0]["good"] == 4


def test_length_error_frame_writes_only_its_timestamp():
    test_bench = bench()
    model = test_bench.model
    far = one_path(test_bench, length=8, slots=16, fill=15)
    test_bench.send(far.frame())
    test_bench.send(far.frame(far.first + 1, payload=[0x5A, 0xA5], len_field=10))
    test_bench.drain_ingress()
    test_bench.run(20)
    # Slot 1 starts at byte 12, so its timestamp fills the upper half of word 1 and its
    # payload would go to word 2.
    assert model.jb[1][4:] == list(far.remote(far.first + 1).to_bytes(4, "big"))
    assert 2 not in model.jb
    assert model.counters[0]["length"] == 1 and model.records[0].valid == 1


def test_event_enters_pipeline_and_loads_frequency():
    test_bench = bench()
    far = one_path(test_bench, length=1, slots=4, fill=1)
    test_bench.configure([g.write(0xFF, 0x00, 0)])
    test_bench.send(far.frame(remote=1000))
    test_bench.send(far.frame(remote=500))
    test_bench.drain_ingress()
    test_bench.run(20)
    model = test_bench.model
    request = test_bench.cycle
    test_bench.play(0, 2)
    frequency = []
    for _ in range(12):
        frequency.append(model.F[0])
        test_bench.tick()
    first, second = model.events[-2:]
    assert first.outcome == "restart" and second.outcome == "update"
    assert second.edge == request + 2
    error = (second.local - 500) - (first.local - 1000)
    # KP = KI = 0: F = FNOM + 2e, loaded at the accept edge + 8 (index 0 is after edge request + 2)
    assert frequency[7] == 1 << 30
    assert frequency[8] == (1 << 30) + 2 * error


# CONFIGURATION AND EGRESS

def test_command_applies_eight_edges_after_its_last_byte():
    test_bench = bench()
    frame = g.config_frame([g.write(0xFF, 0x01, 77)])
    test_bench.send(frame)
    test_bench.drain_ingress()
    last = test_bench.last_accept
    model = test_bench.model
    while model.edge < last + 7:
        test_bench.tick()
    assert model.emax == 0x10000
    test_bench.tick()
    assert model.emax == 77


def test_status_codes():
    model = m.CesModel(16)
    assert model._execute(6, 0, 0, 5, 100)[:2] == (1, 5)
    assert model._execute(2, 16, 0, 0, 100)[0] == 2
    assert model._execute(2, 0, 0x07, 0, 100)[0] == 3
    assert model._execute(1, 0, 0x10, 1, 100)[0] == 3
    assert model._execute(1, 0, 0x03, 0, 100)[0] == 4
    assert model._execute(3, 0, 16, 9, 100)[0] == 3
    assert model._execute(3, 0xFF, 0, 9, 100)[0] == 2
    assert model._execute(2, 0xFF, 0x02, 0, 100)[:2] == (0, 0xCE011010)
    model.cfg[0].rx_enable = 1
    assert model._execute(1, 0, 0x01, 5, 100)[0] == 4


def test_data_packet_layout():
    template = list(range(100, 134))
    packet = m.DataPacket(0, 0x1234, 0xA1B2C3D4, template, [1, 2, 3], 0)
    wire = packet.wire()
    assert len(wire) == 34 + 8 + 3
    assert wire[:26] == template[:26]
    assert wire[26:42] == [126, 127, 0x12, 0x34, 128, 129, 0x12, 0x34, 0xA1, 0xB2, 0xC3, 0xD4, 130, 131, 132, 133]
    assert wire[42:] == [1, 2, 3]


def test_overrun_when_both_halves_wait():
    test_bench = bench()
    template = g.template_bytes(0, 34, 0x55)
    test_bench.configure_all(test_bench.setup_path(0, payload=4, template=template, ctrl=2))
    test_bench.tready_source = lambda _: 0
    for index in range(16):
        test_bench.framer.append((0, index))
    test_bench.run(30)
    assert test_bench.model.counters[0]["overrun"] == 2
    test_bench.tready_source = None
    test_bench.wait_egress()
    payloads = [packet.payload for packet in test_bench.model.egress if packet.stream == 0]
    assert payloads == [[0, 1, 2, 3], [4, 5, 6, 7]]


@pytest.mark.parametrize("template_length, payload", [(26, 14), (34, 17), (36, 17), (62, 26)])
def test_one_path_at_the_framer_rate_bound(template_length, payload):
    test_bench = bench(paths=12)
    template = g.template_bytes(0, template_length, 0x55)
    test_bench.configure_all(test_bench.setup_path(0, payload=payload, template=template, ctrl=2))
    for index in range(40 * payload):
        test_bench.framer.append((0, index & 0xFF))
    test_bench.run(40 * payload)
    test_bench.wait_egress()
    assert test_bench.model.counters[0]["overrun"] == 0
    assert sum(1 for packet in test_bench.model.egress if packet.stream == 0) == 40


def test_half_freed_by_the_read_of_the_last_payload_word():
    # T = 34 and P = 17 put payload byte 16 in beat 14, whose word is read with beat 11
    packet = m.DataPacket(0, 0, 0, [0] * 34, [0] * 17, 100, 110)
    assert packet.free_after == {"fast": (10, 2), "slow": (12, 0)}
    timer = m.EgressTimer("slow", 1, True)
    timer.add(packet, 15)
    for cycle in range(100, 130):
        timer.cycle(cycle, 1)
    assert packet.freed["slow"] == 110 + 12
    assert packet.sent["slow"] == 110 + 15


def test_payload_judged_at_the_end_of_its_first_word():
    test_bench = bench()
    model = test_bench.model
    template = g.template_bytes(0, 34, 0x55)
    test_bench.configure_all(test_bench.setup_path(0, payload=20, template=template, ctrl=2))
    test_bench.tready_source = lambda _: 0
    for index in range(60):
        test_bench.framer.append((0, index))
    test_bench.run(44)
    # the third payload starts at byte 40 and is counted at its eighth byte
    assert model.counters[0]["overrun"] == 0
    test_bench.run(6)
    assert model.counters[0]["overrun"] == 1
    test_bench.tready_source = None
    test_bench.wait_egress()


def test_payload_kept_when_its_half_is_freed_within_the_first_word():
    # X's third payload starts while both of X's halves wait behind a held egress, and
    # its bytes come 40 cycles apart, so the egress frees the older half before byte 8
    test_bench = bench(paths=12)
    model = test_bench.model
    a, b, x = 0, 1, 2
    commands = test_bench.setup_path(a, payload=168, template=g.template_bytes(a, 62, 0x55), ctrl=2)
    commands += test_bench.setup_path(b, payload=20, template=g.template_bytes(b, 26, 0x56), ctrl=2)
    commands += test_bench.setup_path(x, payload=20, template=g.template_bytes(x, 26, 0x57), ctrl=2)
    test_bench.configure_all(commands)
    test_bench.wait_egress()
    test_bench.framer.extend((a, index & 0xFF) for index in range(168))
    test_bench.run(168)
    test_bench.run_until(lambda: model.egress[-1].due is not None and model.edge > model.egress[-1].due + 3)
    test_bench.tready_source = lambda _: 0
    test_bench.framer.extend((b, index) for index in range(20))
    test_bench.framer.extend((x, index) for index in range(40))
    test_bench.framer.extend([None] * 20)
    test_bench.run(80)
    assert model._held(x, "fast", model.edge + 1) == 2
    n0 = test_bench.cycle
    first_time = model.T
    test_bench.tready_source = lambda bench: int(bench.cycle > n0)
    for index in range(20):
        test_bench.framer.extend([None] * (39 if index else 0) + [(x, 100 + index)])
    test_bench.run(19 * 40 + 1)
    test_bench.tready_source = None
    test_bench.wait_egress()
    assert model.counters[x]["overrun"] == 0
    payloads = [packet for packet in model.egress if packet.stream == 0 and packet.path == x]
    assert [packet.payload for packet in payloads][-1] == list(range(100, 120))
    assert payloads[-1].timestamp == first_time


def test_payload_write_bound_follows_byte_order():
    model = m.CesModel(12)
    model.write_edge = 0
    model.cfg[0].tx_enable = 1
    model.cfg[0].tx_len = 9
    model.template[0:9] = [0] * 9
    model.cfg[0].tmpl_len = 34
    for edge, byte in zip(range(50, 59), range(9)):
        model._framer_byte(m.Stim(rx_valid=1, rx_path=0, rx_data=byte), edge, 0)
    # byte 8 ends a word at edge 57 and byte 9 the payload at edge 58, one edge later
    packet = model.assembly[0]["queued"][0]
    assert model.write_edge == 63
    assert packet.due == 63 + m.FIRST_BEAT_DELAY


def order_bench():
    test_bench = bench(paths=12)
    template = g.template_bytes(0, 26, 0x55)
    test_bench.configure_all(test_bench.setup_path(0, payload=20, template=template, ctrl=2))
    test_bench.wait_egress()
    return test_bench


@pytest.mark.parametrize("request_commands, tail, delay", [
    ([], (), 1),                                              # k_last + 1
    ([g.read(0, 0x05)], (), 9),                               # last command's a + 9
    ([g.read(0, 0x05)], (0xAA, 0xBB, 0xCC, 0xDD), 9),         # a single trailing word
])
def test_response_complete_edge(request_commands, tail, delay):
    test_bench = order_bench()
    frame = g.config_frame(request_commands, tail=tail)
    complete = test_bench.cycle + 40
    last = g.frame_complete(test_bench, frame, complete, len(request_commands)) if not tail else None
    if tail:
        # the command ends one beat before the frame
        test_bench.send(frame, complete - 1 - m.COMMAND_DELAY - (len(g.to_beats(frame)) - 1) - test_bench.cycle)
    test_bench.run(60)
    response = test_bench.model.last_response
    assert response.ready == complete
    if last is not None:
        assert test_bench.last_accept == last
        assert last + delay == complete


def test_eighth_command_completes_before_the_frame_ends():
    test_bench = order_bench()
    frame = g.config_frame([g.read(0, 0x00)] * 8, tail=[0] * 40)
    test_bench.send(frame)
    test_bench.drain_ingress()
    response = test_bench.model.last_response
    command_edge = test_bench.last_accept - 10
    assert response.ready == command_edge + m.COMMAND_DELAY + 1
    assert response.ready < test_bench.last_accept + 1


@pytest.mark.parametrize("offset, data_first", [(-1, True), (0, False), (1, False)])
def test_data_packet_against_response_at_its_completion_edge(offset, data_first):
    test_bench = order_bench()
    complete = test_bench.cycle + 60
    g.frame_complete(test_bench, g.config_frame([g.read(0, 0x05)]), complete, 1)
    g.schedule_payload(test_bench, 0, 20, complete + offset, g.random.Random(1))
    test_bench.run(100)
    test_bench.wait_egress()
    kinds = [packet.stream for packet in test_bench.model.egress[-2:]]
    assert kinds == ([0, 1] if data_first else [1, 0])


def test_template_command_leaves_the_order_open():
    test_bench = order_bench()
    complete = test_bench.cycle + 60
    g.frame_complete(test_bench, g.config_frame([g.command(4, 0, 1)]), complete, 1)
    g.schedule_payload(test_bench, 0, 20, complete + 5, g.random.Random(1))
    with pytest.raises(m.Unspecified):
        test_bench.run(100)


def test_done_waits_for_a_write_queued_behind_reads():
    test_bench = bench()
    model = test_bench.model
    far = one_path(test_bench, length=8, slots=4, fill=1)
    test_bench.send(far.frame())
    test_bench.drain_ingress()
    frame = model.pending[-1]
    last = test_bench.last_accept
    bank = frame.words[-1][0] % 8
    # hold the bank with reads at the edges where the last word would commit
    while model.edge < last + 3:
        test_bench.tick()
    for edge in range(last + 4, last + 12):
        model.reads.setdefault(edge, []).append(m.Snap(8 * 100 + bank))
    test_bench.run(20)
    assert frame.last_commit == last + 12
    assert frame.done_edge == last + 13


def test_gap_plays_length_of_ones_without_event():
    test_bench = bench()
    far = one_path(test_bench, length=8, slots=4, fill=2)
    test_bench.send(far.frame())
    far.seq += 1
    test_bench.send(far.frame())
    test_bench.drain_ingress()
    test_bench.run(20)
    events = len(test_bench.model.events)
    start = test_bench.cycle
    test_bench.play(0, 24)
    test_bench.run(8)
    answers = [data for _, _, valid, data, _ in test_bench.expects[start + 6:start + 30]]
    assert answers[:8] == far.expected(10)
    assert answers[8:16] == [0xFF] * 8
    assert answers[16:] == far.expected(12)
    assert len(test_bench.model.events) == events + 2
    assert test_bench.model.counters[0]["gap"] == 1


def test_loss_of_packets_declared_and_cleared():
    test_bench = bench()
    model = test_bench.model
    far = one_path(test_bench, length=4, slots=8, fill=2)
    test_bench.configure([g.write(0, 0x03, 2 | 2 << 4)])
    test_bench.send(far.frame())
    test_bench.send(far.frame())
    test_bench.drain_ingress()
    test_bench.run(20)
    test_bench.play(0, 8)
    test_bench.play(0, 4)
    assert model.records[0].state == m.PLAY and model.records[0].lops is False
    test_bench.play(0, 1)
    test_bench.run(2)
    assert model.records[0].state == m.ACQUIRE and model.records[0].lops is True
    for _ in range(3):
        test_bench.send(far.frame())
    test_bench.drain_ingress()
    test_bench.run(20)
    test_bench.play(0, 4)
    test_bench.run(2)
    assert model.records[0].lops is True
    test_bench.play(0, 4)
    test_bench.run(2)
    assert model.records[0].lops is False


def test_read_after_write_and_configuration_drop():
    test_bench = bench()
    test_bench.configure([g.write(0xFF, 0x01, 99), g.read(0xFF, 0x01)])
    response = test_bench.model.last_response
    assert [word1 for _, word1 in response.words] == [99, 99]
    test_bench.tready_source = lambda _: 0
    test_bench.configure([g.read(0xFF, 0x02)], wait=False)
    test_bench.configure([g.write(0xFF, 0x01, 5)], wait=False)
    test_bench.run(20)
    test_bench.tready_source = None
    test_bench.wait_egress()
    assert test_bench.model.cnt_cfgdrop == 1
    assert test_bench.model.emax == 99


# LOPS HOLD OF THE ECO REVISION

def eco_bench(paths=12, anti_windup=True):
    test_bench = g.Bench(paths, "unit", seed=1, anti_windup=anti_windup)
    test_bench.power_up()
    return test_bench


def one_byte_path(test_bench, lops, gains):
    far = g.FarEnd(0, 0x321, 1, seed=5, timestamp=0x40000000, step=0)
    commands = [g.write(0xFF, 0x00, gains), g.write(0xFF, 0x01, 0)]
    commands += test_bench.setup_path(0, label=0x321, length=1, slots=32, fill=31, lops=lops,
                                      fnom=0x80000000, ctrl=1)
    test_bench.configure_all(commands)
    return far


def load(test_bench, far, seqs, remote):
    for index, seq in enumerate(seqs):
        test_bench.send(far.frame(seq, remote=remote(index) & m.MASK32))
    test_bench.drain_ingress()
    test_bench.run(16)


def trace(test_bench, cycles):
    """Integrator and frequency word of path 0 after each edge."""
    model = test_bench.model
    history = {}
    for _ in range(cycles):
        test_bench.tick()
        history[model.edge] = (model.I[0], model.F[0])
    return history


@pytest.mark.parametrize("anti_windup, value", [(False, 0x0305), (True, 0x10305)])
def test_hold_bit_reads_back_only_in_the_eco_revision(anti_windup, value):
    model = m.CesModel(12, anti_windup=anti_windup)
    assert model._execute(2, 0xFF, 0x00, 0, 100)[:2] == (0, 8 | 16 << 8)
    status, _, apply = model._execute(1, 0xFF, 0x00, 0xFFFF0305, 100)
    apply(100)
    assert status == 0 and model._execute(2, 0xFF, 0x00, 0, 101)[1] == value
    assert model.lops_hold == int(anti_windup)


def test_hold_takes_the_events_in_flight_at_the_loss():
    test_bench = eco_bench()
    model = test_bench.model
    far = one_byte_path(test_bench, (1, 8), 31 | 0 << 8 | 1 << 16)
    seqs = list(range(20)) + list(range(21, 32))
    load(test_bench, far, seqs, lambda index: 0x40000000 - (index > 0) * (1 << 24))
    gap = test_bench.cycle + 21
    test_bench.requests.extend([0] * 21)
    history = trace(test_bench, 33)
    updates = [event for event in model.events if event.outcome == "update"]
    assert [event.edge for event in updates if event.held] == list(range(gap - 5, gap))
    assert model.records[0].lops and model.records[0].state == m.ACQUIRE
    # The last event that integrates is the one accepted at gap - 6, and its sum is written
    # at gap + 1. The held events leave the integrator alone but still load frequency words.
    before = history[gap + 1][0]
    assert before == sum(event.error for event in updates if not event.held)
    assert all(history[edge][0] == before for edge in range(gap + 1, gap + 7))
    assert [history[edge][1] for edge in range(gap + 3, gap + 8)] == [0x80000000 + before] * 5


def test_hold_gives_up_five_cycles_ahead_of_the_clearing_packet():
    test_bench = eco_bench()
    model = test_bench.model
    far = one_byte_path(test_bench, (1, 8), 31 | 0 << 8 | 1 << 16)
    load(test_bench, far, [0] + list(range(2, 32)), lambda index: 0x40000000)
    test_bench.play(0, 2)
    test_bench.run(10)
    assert model.records[0].state == m.ACQUIRE
    load(test_bench, far, range(100, 132), lambda index: 0x40000000 - index * (1 << 20))
    first = test_bench.cycle + 1
    test_bench.play(0, 12)
    test_bench.run(12)
    clearing = first + 7
    events = [event for event in model.events if event.edge >= first]
    assert [event.outcome for event in events[:2]] == ["restart", "update"]
    assert [event.edge for event in events if event.held] == [clearing - 6]
    assert not model.records[0].lops
    assert model.I[0] == sum(event.error for event in events[2:])


def test_hold_keeps_a_saturated_integrator():
    test_bench = eco_bench()
    model = test_bench.model
    far = one_byte_path(test_bench, (1, 8), 31 | 0 << 8 | 1 << 16)
    seqs = list(range(20)) + list(range(21, 32))
    load(test_bench, far, seqs,
         lambda index: 0x40000000 - (1 << 28) if 0 < index < 15 else 0x40000000 + (index > 0) * (1 << 30))
    gap = test_bench.cycle + 21
    test_bench.requests.extend([0] * 21)
    history = trace(test_bench, 33)
    assert all(history[edge][0] == (1 << 31) - 1 for edge in range(gap - 5, gap + 7))
    assert history[gap + 2][1] == m.MASK32 and history[gap + 3][1] == m.MASK32 - 1


def test_hold_bit_written_in_traffic_reaches_stage_p2_from_its_edge():
    test_bench = eco_bench()
    model = test_bench.model
    far = one_byte_path(test_bench, (1, 15), 31 | 0 << 8)
    load(test_bench, far, [0] + list(range(2, 32)), lambda index: 0x40000000)
    test_bench.play(0, 2)
    load(test_bench, far, range(50, 82), lambda index: 0x40000000 + (-1) ** index * (index << 22))
    test_bench.play(0, 2)
    test_bench.run(12)
    assert model.records[0].lops
    test_bench.configure([g.write(0xFF, 0x00, 0 | 0 << 8 | 1 << 16)], wait=False)
    apply = test_bench.last_accept + 8
    test_bench.run_until(lambda: test_bench.cycle == apply - 8)
    test_bench.requests.extend([0, 0, 0])
    frequency = trace(test_bench, 16)
    old, edge, new = model.events[-3:]
    assert (old.edge, edge.edge, new.edge) == (apply - 7, apply - 6, apply - 5)
    assert (old.held, edge.held, new.held) == (False, True, True)
    # The event at apply - 6 has the new hold and the old KP, the next one the new KP.
    integ = frequency[apply + 1][0]
    assert frequency[apply + 2][1] == 0x80000000 + integ + (edge.error >> 31)
    assert frequency[apply + 3][1] == 0x80000000 + integ + new.error


def run_stimulus(stims, anti_windup):
    """Outputs, frequency words and integrators in every cycle, and the egress packets."""
    model = m.CesModel(12, anti_windup=anti_windup)
    history = []
    for word in stims:
        fields = {name: word >> shift & ((1 << width) - 1) for name, shift, width in m.Stim.FIELDS}
        history.append(model.outputs() + (tuple(model.F), tuple(model.I)))
        model.step(m.Stim(**fields))
    return history, [packet.wire() for packet in model.egress]


@pytest.mark.parametrize("name", ["hold", "edges", "toggle"])
def test_eco_cases_hold_only_in_the_eco_revision(name):
    test_bench = g.Bench(12, name, seed=1, anti_windup=True)
    getattr(g, "case_" + name)(test_bench)
    events = test_bench.model.events
    held = [event.edge for event in events if event.held]
    assert held and all(event.path == 0 for event in events if event.held)
    # other paths integrate while path 0 is held
    assert any(event.path != 0 and event.outcome == "update" and held[0] < event.edge < held[-1]
               for event in events)
    eco, eco_egress = run_stimulus(test_bench.stims, True)
    base, base_egress = run_stimulus(test_bench.stims, False)
    assert [line[:4] for line in eco] == [expect[1:] for expect in test_bench.expects]
    assert eco != base and eco_egress != base_egress


@pytest.mark.parametrize("name", ["hold", "toggle", "murphi"])
def test_eco_revision_with_the_bit_clear_is_the_base_design(name, monkeypatch):
    gains = g.gains
    monkeypatch.setattr(g, "gains", lambda kp, ki, hold: gains(kp, ki, 0))
    test_bench = g.Bench(12, name, seed=1, anti_windup=True)
    getattr(g, "case_" + name)(test_bench)
    assert not any(event.held for event in test_bench.model.events)
    assert any(record.lops for record in test_bench.model.records) or test_bench.model.notes["gap"]
    assert run_stimulus(test_bench.stims, True) == run_stimulus(test_bench.stims, False)
