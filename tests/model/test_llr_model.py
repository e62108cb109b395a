import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import llr_model as llr  # noqa: E402


def loaded_link(cells, cls=2, budgets=None, timeout=600, **link_options):
    port = llr.Port(budgets=budgets, timeout=timeout)
    for index in range(cells):
        port.offer(cls, (cls, index))
    return llr.Link(port, **link_options)


def data_starts(port, cls=None):
    return [cell for cell in port.starts
            if cell.kind == "data" and (cls is None or cell.cls == cls)]


def test_full_rate_ten_cycles_per_cell():
    link = loaded_link(300).run(4000)
    port = link.port
    starts = [cell.start for cell in data_starts(port)]

    assert link.report()["deliveries"][2] == [(2, index) for index in range(300)]
    assert [b - a for a, b in zip(starts, starts[1:])] == [10] * 299
    assert port.counters["RESENDS"] == 0
    assert port.counters["CELLS_SENT"] == 300 + port.counters["SYNCS"]


def test_full_rate_three_classes_share_the_lane():
    port = llr.Port()
    for index in range(120):
        for cls in (1, 4, 6):
            port.offer(cls, (cls, index))
    link = llr.Link(port).run(5000)
    starts = [cell.start for cell in data_starts(port)]
    gaps = [b - a for a, b in zip(starts, starts[1:])]

    for cls in (1, 4, 6):
        assert link.report()["deliveries"][cls] == [(cls, index) for index in range(120)]
    assert max(gaps) == 10
    assert port.counters["RESENDS"] == 0


def test_loss_recovered_by_nack():
    link = loaded_link(40, drop_cell=lambda cell, count: cell.seq == 5 and count == 0).run(2000)
    report = link.report()
    resends = [cell for cell in link.port.starts if cell.resend]

    assert report["deliveries"][2] == [(2, index) for index in range(40)]
    assert [(cell.seq, cell.payload) for cell in resends] == [(5, (2, 5))]
    assert report["counters"]["NACKS"] >= 1
    assert report["counters"]["EXPIRED"] == 0
    assert report["dropped"][0][2:] == (2, 5)
    assert link.retransmit_latencies() and max(link.retransmit_latencies()) <= 20
    assert resends[0].start < data_starts(link.port)[0].start + 600


def test_lost_last_cell_recovered_by_timeout():
    link = loaded_link(3, drop_cell=lambda cell, count: cell.seq == 2 and count == 0).run(2500)
    report = link.report()
    resends = [cell for cell in link.port.starts if cell.resend]
    first_send = [cell for cell in data_starts(link.port) if cell.seq == 2][0]

    assert report["deliveries"][2] == [(2, 0), (2, 1), (2, 2)]
    assert report["counters"]["NACKS"] == 0
    assert [cell.seq for cell in resends] == [2]
    assert resends[0].start - first_send.start >= 300
    assert link.port.classes[2].base == link.port.classes[2].next == 3


def test_expiry_steps_through_oldest():
    budgets = [0] * 8
    budgets[2] = 12
    link = loaded_link(60, budgets=budgets,
                       drop_cell=lambda cell, count: cell.kind == "data" and cell.seq == 3).run(4000)
    report = link.report()

    assert report["expiries"][0][1:] == (2, 3)
    assert report["counters"]["EXPIRED"] == len(report["expiries"])
    assert report["given_up"][2] == [3]
    assert report["deliveries"][2] == [(2, index) for index in range(60) if index != 3]
    state = link.port.classes[2]
    assert state.base == state.next == 60


def test_expired_last_cell_is_passed_by_a_sync_cell():
    budgets = [0] * 8
    budgets[2] = 20
    link = loaded_link(5, budgets=budgets,
                       drop_cell=lambda cell, count: cell.kind == "data" and cell.seq == 4).run(3000)
    report = link.report()
    syncs = [cell for cell in link.port.starts if cell.kind == "sync" and not cell.restart]

    assert report["given_up"][2] == [4]
    assert report["deliveries"][2] == [(2, index) for index in range(4)]
    assert syncs and syncs[0].oldest == 5
    assert link.port.classes[2].base == 5


def test_restart_after_sender_reset():
    link = loaded_link(60).run(900)
    far = link.far_end.classes[2]
    assert far.e > 0
    delivered_before = list(link.far_end.deliveries[2])

    reset_cycle = link.cycle
    link.reset_port()
    for index in range(20):
        link.port.offer(2, ("after", index))
    link.run(2000)

    after = [cell for cell in link.port.starts if cell.start >= reset_cycle]
    assert after[0].kind == "sync" and after[0].restart and after[0].seq == 0
    assert after[0].start >= reset_cycle + llr.QUIET_CYCLES
    assert [cell.seq for cell in after if cell.kind == "data"][:3] == [0, 1, 2]
    deliveries = link.far_end.deliveries[2]
    assert deliveries[:len(delivered_before)] == delivered_before
    assert deliveries[len(delivered_before):][-20:] == [("after", index) for index in range(20)]
    assert link.port.classes[2].base == 20


def test_without_handshake_the_reset_releases_an_undelivered_cell():
    port = llr.Port(handshake=False)
    for index in range(60):
        port.offer(2, (2, index))
    link = llr.Link(port).run(200)
    assert 0 < link.far_end.classes[2].e < 32
    link.reset_port()
    for index in range(40):
        port.offer(2, ("after", index))

    with pytest.raises(llr.ModelError, match="released as acknowledged but not delivered"):
        link.run(2000)


def ready_port(video_map):
    port = llr.Port(video_classes=1 << 3, video_map=video_map)
    port.quiet_until = 0
    for cls in (1, 3, 5):
        state = port.classes[cls]
        state.restart = False
        state.sync_request = False
        for index in range(2):
            state.pool.append(llr.Held((cls, index), port.free_slots.pop(0)))
    return port


def test_pick_order():
    assert ready_port(0).pick(0) == ("new", 1, None)
    assert ready_port(1).pick(0) == ("new", 3, None)

    port = ready_port(1)
    port.start(("new", 1, None), 0)
    port.request_resend(1, 0)
    assert port.pick(10) == ("new", 3, None)
    port.pointer = 1
    assert port.pick(10) == ("resend", 1, 0)

    port.queue.clear()
    port.classes[5].sync_request = True
    assert port.pick(10) == ("sync", 5, None)
    port.classes[5].sync_request = False
    assert port.pick(10) == ("new", 1, None)


def test_video_map_commit_waits_for_slot_zero():
    port = ready_port(0)
    port.pointer = 5
    port.write_map(low=0xFFFFFFFF)
    port.write_map(high=0xFFFFFFFF)
    assert port.pick(0) == ("new", 1, None)
    for _ in range(59):
        port.move_pointer()
    assert port.pointer == 0
    assert port.pick(0) == ("new", 3, None)


def test_reply_with_bad_crc_commits_nothing():
    link = loaded_link(10, drop_reply=lambda reply, index: index < 40).run(2500)
    report = link.report()

    assert report["counters"]["CRC_ERRORS"] == 40
    assert report["deliveries"][2] == [(2, index) for index in range(10)]
    assert link.port.classes[2].base == 10


def drop_first_reply_with(ack):
    dropped = []

    def drop(reply, index):
        if reply.ack_a == ack and not dropped:
            dropped.append(index)
            return True
        return False
    return drop


def test_lost_final_ack_stalls_the_class_without_the_reacknowledgment():
    link = loaded_link(3, far_end=llr.FarEnd(reack=False),
                       drop_reply=drop_first_reply_with((2, 2))).run(4000)
    state = link.port.classes[2]

    assert link.report()["deliveries"][2] == [(2, 0), (2, 1), (2, 2)]
    assert state.base == 0 and state.next == 3
    assert link.port.counters["RESENDS"] >= 4
    assert link.far_end.duplicates >= 4


def test_lost_final_ack_recovered_by_the_reacknowledgment():
    link = loaded_link(3, drop_reply=drop_first_reply_with((2, 2))).run(4000)
    state = link.port.classes[2]

    assert link.port.counters["CRC_ERRORS"] == 1
    assert state.base == state.next == 3
    assert link.port.counters["RESENDS"] == 1


def test_window_holds_32_unacknowledged_cells():
    link = loaded_link(60, drop_reply=lambda reply, index: not reply.restart_echo).run(1500)
    first_sends = [cell for cell in data_starts(link.port) if not cell.resend]

    assert len(first_sends) == 32
    assert [cell.seq for cell in first_sends] == list(range(32))


def port_holding(held, restart, num_classes=9):
    port = llr.Port(num_classes=num_classes)
    for cls, count in held.items():
        for index in range(count):
            port.classes[cls].pool.append(llr.Held((cls, index), port.free_slots.pop(0)))
    for cls in range(num_classes):
        port.classes[cls].restart = cls in restart
    return port


def test_video_class_keeps_places_beside_restart_cells():
    # classes 3 to 8 hold their first cells in restart and classes 1 and 2
    # have taken the rest of the places that are not video
    port = port_holding({1: 2, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1, 7: 1, 8: 1}, restart=range(3, 9))

    assert not port.want(1) and not port.want(2)
    assert port.want(0)
    port.classes[0].pool.extend(llr.Held((0, index), port.free_slots.pop(0)) for index in range(4))
    assert port.waiting() == 13


def test_running_class_keeps_three_places_beside_restart_cells():
    # classes 2 to 8 hold eight cells in restart, one of them a fill
    port = port_holding({1: 2, 2: 2, 3: 1, 4: 1, 5: 1, 6: 1, 7: 1, 8: 1}, restart=range(2, 9))

    assert port.want(1)
    port.classes[1].pool.append(llr.Held((1, 2), port.free_slots.pop(0)))
    assert not port.want(1)


def test_filled_cells_leave_a_first_cell_its_place():
    # class 2 filled to four cells in restart; classes 3 to 7 hold their first
    # cells, so nine cells that are not video wait
    port = port_holding({2: 4, 3: 1, 4: 1, 5: 1, 6: 1, 7: 1}, restart=range(1, 9))

    assert port.want(8)
    assert not port.fill_want(3)
