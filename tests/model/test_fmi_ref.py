import json
from pathlib import Path

import pytest

from fmi_ref import (
    COUNTER_MAX, ID_VALUE, NO_MAPPING, OP_READ, OP_WRITE, REG_BI_UNMAPPED, REG_DECODE_ERRORS, REG_ID,
    REG_STATUS, REG_WIN_COMMIT, RX_BI_REQ, RX_READ_DATA, RX_RESET_ACK, RX_WRITE_CMP, TX_BI_RSP, TX_READ,
    TX_RESET, TX_WRITE, ZERO_LINE, Fmi, Header, ProtocolError, Window, decode, replay, reverse_decode)

UNIT = 1 << 22
TARGET = 5
LINE_X = 3 * UNIT + 0x123
LINE_Y = 3 * UNIT + 0x124
UNMAPPED = 100 * UNIT


def line_data(value):
    return bytes([value]) * 64


def program(model, index, base, limit, dpa_base, target, vc, enable=True):
    model.reg_write(2 * index, base | limit << 32)
    model.reg_write(2 * index + 1, dpa_base | target << 32 | vc << 40 | int(enable) << 63)


def bring_up(model):
    model.reg_write(REG_WIN_COMMIT, 1)
    model.fab_tx(Header(TX_RESET))
    model.fab_rx([Header(RX_RESET_ACK)])


@pytest.fixture
def fmi():
    model = Fmi()
    program(model, 0, 0, 15, 0x40, TARGET, 1)
    program(model, 1, 16, 31, 0x80, TARGET, 2)
    bring_up(model)
    return model


def dpa(line, dpa_base=0x40, base=0):
    return ((line >> 22) - base + dpa_base) << 22 | line & (UNIT - 1)


def read_out(model, line, fabric_tag, vc=1):
    model.fab_tx(Header(TX_READ, vc=vc, target=TARGET, tag=fabric_tag, line=dpa(line)))


def read_back(model, fabric_tag, value):
    model.fab_rx([Header(RX_READ_DATA, tag=fabric_tag)], line_data(value))


def bi(model, bi_id, line):
    model.fab_rx([Header(RX_BI_REQ, target=TARGET, tag=bi_id, line=dpa(line))])


# address translation

def test_decode_lowest_enabled_window_wins():
    windows = [Window() for _ in range(16)]
    windows[3] = Window(base=0, limit=10, dpa_base=7, target=1, vc=0, enable=True)
    windows[1] = Window(base=5, limit=6, dpa_base=9, target=2, vc=3, enable=True)
    windows[0] = Window(base=0, limit=10, dpa_base=1, target=3, vc=1, enable=False)
    assert decode(windows, 5 * UNIT + 9)[:3] == (1, 2, 3)
    assert decode(windows, 4 * UNIT)[:3] == (3, 1, 0)
    assert decode(windows, 11 * UNIT) is None


def test_decode_device_address_wraps():
    windows = [Window(base=2, limit=4, dpa_base=(1 << 20) - 1, target=1, enable=True)]
    windows += [Window() for _ in range(15)]
    assert decode(windows, 3 * UNIT + 5)[3] == 0 << 22 | 5
    assert reverse_decode(windows, 1, 5) == 3 * UNIT + 5


def test_reverse_decode_inverts_decode():
    windows = [Window(base=16, limit=31, dpa_base=0x80, target=9, vc=2, enable=True)]
    windows += [Window() for _ in range(15)]
    for line in (16 * UNIT, 20 * UNIT + 77, 31 * UNIT + UNIT - 1):
        _, target, _, dpa_line = decode(windows, line)
        assert reverse_decode(windows, target, dpa_line) == line
    assert reverse_decode(windows, 8, dpa(20 * UNIT, 0x80, 16)) is None


def test_reverse_decode_skips_empty_window():
    windows = [Window(base=5, limit=4, dpa_base=0, target=1, enable=True)]
    windows += [Window() for _ in range(15)]
    assert reverse_decode(windows, 1, 0) is None


# registers

def test_registers_store_only_listed_bits():
    model = Fmi()
    model.reg_write(0, (1 << 64) - 1)
    model.reg_write(1, (1 << 64) - 1)
    assert model.reg_read(0) == 0xFFFFFF | 0xFFFFFF << 32
    assert model.reg_read(1) == 0xFFFFF | 0x3F << 32 | 0x3 << 40 | 1 << 63
    assert model.reg_read(REG_ID) == ID_VALUE
    assert model.reg_read(REG_WIN_COMMIT) == 0
    assert model.reg_read(0x30) == 0
    model.reg_write(0x30, 5)
    assert model.reg_read(0x30) == 0


def test_staged_windows_take_effect_at_commit():
    model = Fmi()
    program(model, 0, 0, 15, 0x40, TARGET, 1)
    assert model.active[0].enable is False
    assert model.reg_read(REG_STATUS) == 0
    bring_up(model)
    assert model.reg_read(REG_STATUS) == 3
    program(model, 0, 0, 15, 0x40, TARGET, 1, enable=False)
    model.host_req(OP_READ, LINE_X, 1)
    read_out(model, LINE_X, 0)
    model.reg_write(REG_WIN_COMMIT, 1)
    model.host_req(OP_READ, LINE_X, 2)
    assert model.expected_responses() == [(2, 1, ZERO_LINE)]


def test_counters_saturate(fmi):
    fmi.decode_errors = COUNTER_MAX
    fmi.host_req(OP_READ, UNMAPPED, 1)
    assert fmi.reg_read(REG_DECODE_ERRORS) == COUNTER_MAX


# reset

def test_no_request_before_link_up():
    model = Fmi()
    program(model, 0, 0, 15, 0x40, TARGET, 1)
    with pytest.raises(ProtocolError):
        model.host_req(OP_READ, LINE_X, 1)
    model.reg_write(REG_WIN_COMMIT, 1)
    model.fab_tx(Header(TX_RESET))
    with pytest.raises(ProtocolError):
        model.host_req(OP_READ, LINE_X, 1)
    model.fab_rx([Header(RX_RESET_ACK)])
    model.host_req(OP_READ, LINE_X, 1)


def test_reset_header_waits_for_first_commit():
    """Counterexample messages_reset_header_before_commit, bench case reset_core_bi_before_commit."""
    model = Fmi()
    with pytest.raises(ProtocolError, match="before the first window commit"):
        model.fab_tx(Header(TX_RESET))


def test_receive_discarded_until_reset_ack(fmi):
    """Counterexample messages_no_discard_after_reset, bench case reset_core_late_read_data."""
    fmi.host_req(OP_READ, LINE_X, 1)
    read_out(fmi, LINE_X, 4)
    fmi.core_reset()
    program(fmi, 0, 0, 15, 0x40, TARGET, 1)
    read_back(fmi, 4, 9)
    fmi.reg_write(REG_WIN_COMMIT, 1)
    fmi.fab_tx(Header(TX_RESET, tag=1))
    bi(fmi, 2, LINE_X)
    assert fmi.snoops == {}
    fmi.fab_rx([Header(RX_RESET_ACK, tag=1), Header(RX_BI_REQ, target=TARGET, tag=3, line=dpa(LINE_X))])
    assert fmi.snoop_ready(3)
    with pytest.raises(ProtocolError, match="no READ outstanding"):
        read_back(fmi, 4, 9)


def test_stale_reset_ack_after_second_core_reset():
    """Counterexample messages_stale_reset_ack, bench case reset_core_twice_before_reset_ack."""
    model = Fmi()
    program(model, 0, 0, 15, 0x40, TARGET, 1)
    model.reg_write(REG_WIN_COMMIT, 1)
    model.fab_tx(Header(TX_RESET, tag=0))
    model.core_reset()
    program(model, 0, 0, 15, 0x40, TARGET, 1)
    model.reg_write(REG_WIN_COMMIT, 1)
    model.fab_tx(Header(TX_RESET, tag=1))
    model.fab_rx([Header(RX_RESET_ACK, tag=0), Header(RX_BI_REQ, target=TARGET, tag=1, line=dpa(LINE_X))])
    assert model.reg_read(REG_STATUS) & 2 == 0
    assert model.snoops == {}
    model.fab_rx([Header(RX_RESET_ACK, tag=1)])
    assert model.reg_read(REG_STATUS) & 2 == 2


def test_reset_epoch_survives_core_reset_and_wraps():
    model = Fmi()
    for epoch in (0, 1, 2, 3, 0):
        model.reg_write(REG_WIN_COMMIT, 1)
        with pytest.raises(ProtocolError, match=f"epoch {(epoch + 1) & 3} after epoch {(epoch - 1) & 3}"):
            model.fab_tx(Header(TX_RESET, tag=(epoch + 1) & 3))
        model.fab_tx(Header(TX_RESET, tag=epoch))
        model.fab_rx([Header(RX_RESET_ACK, tag=epoch)])
        model.core_reset()
    model.reg_write(REG_WIN_COMMIT, 1)
    with pytest.raises(ProtocolError, match="nonzero fields"):
        model.fab_tx(Header(TX_RESET, tag=5))
    model.fab_tx(Header(TX_RESET, tag=1))
    assert model.epoch == 1


def test_both_resets_restart_epoch():
    model = Fmi()
    bring_up(model)
    model.core_reset()
    model.reg_write(REG_WIN_COMMIT, 1)
    model.fab_tx(Header(TX_RESET, tag=1))
    model.fab_rx([Header(RX_RESET_ACK, tag=1)])
    model.both_resets()
    model.reg_write(REG_WIN_COMMIT, 1)
    with pytest.raises(ProtocolError, match="epoch 2 after epoch 3"):
        model.fab_tx(Header(TX_RESET, tag=2))
    model.fab_tx(Header(TX_RESET, tag=0))
    model.fab_rx([Header(RX_RESET_ACK, tag=0)])
    assert model.reg_read(REG_STATUS) == 3


def test_both_resets_while_reset_unanswered():
    """Counterexample messages_both_resets_unanswered."""
    model = Fmi()
    model.both_resets()
    model.reg_write(REG_WIN_COMMIT, 1)
    model.fab_tx(Header(TX_RESET, tag=0))
    with pytest.raises(ProtocolError, match="both resets while a RESET is unanswered"):
        model.both_resets()
    model.core_reset()
    model.reg_write(REG_WIN_COMMIT, 1)
    model.fab_tx(Header(TX_RESET, tag=1))
    model.fab_rx([Header(RX_RESET_ACK, tag=0)])
    with pytest.raises(ProtocolError, match="both resets while a RESET is unanswered"):
        model.both_resets()
    model.fab_rx([Header(RX_RESET_ACK, tag=1)])
    model.both_resets()
    model.reg_write(REG_WIN_COMMIT, 1)
    with pytest.raises(ProtocolError, match="no RESET outstanding"):
        model.fab_rx([Header(RX_RESET_ACK, tag=1)])


def test_birsp_after_reset_is_dropped(fmi):
    bi(fmi, 1, LINE_X)
    fmi.host_bisnp(1, LINE_X)
    assert fmi.host_birsp(7, 0) is False
    assert fmi.host_birsp(1, 0) is True
    assert fmi.host_birsp(1, 0) is False


# reads

def test_responses_in_order_within_a_vc(fmi):
    fmi.host_req(OP_READ, LINE_X, 1)
    fmi.host_req(OP_READ, LINE_Y, 2)
    fmi.host_req(OP_READ, 20 * UNIT, 3)
    read_out(fmi, LINE_X, 0)
    read_out(fmi, LINE_Y, 1)
    fmi.fab_tx(Header(TX_READ, vc=2, target=TARGET, tag=2, line=dpa(20 * UNIT, 0x80, 16)))
    read_back(fmi, 1, 0xB)
    read_back(fmi, 2, 0xC)
    with pytest.raises(ProtocolError, match="out of VC order"):
        fmi.host_rsp(2, 0, line_data(0xB))
    fmi.host_rsp(3, 0, line_data(0xC))
    read_back(fmi, 0, 0xA)
    fmi.host_rsp(1, 0, line_data(0xA))
    fmi.host_rsp(2, 0, line_data(0xB))


def test_error_responses_are_not_ordered(fmi):
    fmi.host_req(OP_READ, LINE_X, 1)
    fmi.host_req(OP_READ, UNMAPPED, 2)
    fmi.host_req(7, LINE_X, 3)
    fmi.host_rsp(3, 3, ZERO_LINE)
    fmi.host_rsp(2, 1, ZERO_LINE)
    assert fmi.reg_read(REG_DECODE_ERRORS) == 1
    with pytest.raises(ProtocolError, match="before its line arrived"):
        fmi.host_rsp(1, 0, line_data(1))


def test_pool_error_gives_status_two_and_zero_data(fmi):
    fmi.host_req(OP_READ, LINE_X, 1)
    read_out(fmi, LINE_X, 0)
    fmi.fab_rx([Header(RX_READ_DATA, tag=0, aux=4)])
    fmi.host_rsp(1, 2, ZERO_LINE)


# writes

def test_write_goes_out_with_its_line(fmi):
    fmi.host_req(OP_WRITE, LINE_X, 1, line_data(7))
    with pytest.raises(ProtocolError, match="data differs"):
        fmi.fab_tx(Header(TX_WRITE, vc=1, target=TARGET, tag=0, line=dpa(LINE_X)), line_data(8))
    fmi.fab_tx(Header(TX_WRITE, vc=1, target=TARGET, tag=0, line=dpa(LINE_X)), line_data(7))
    fmi.fab_rx([Header(RX_WRITE_CMP, tag=0)])
    fmi.host_cmp(1, 0)


def test_decode_error_write_completes_at_once(fmi):
    fmi.host_req(OP_WRITE, UNMAPPED, 4, line_data(1))
    fmi.host_cmp(4, 1)


# back-invalidate

def test_bi_miss_is_ready_at_once(fmi):
    bi(fmi, 6, LINE_X)
    assert fmi.snoop_ready(6)
    assert fmi.snoop_must_be_miss(6)
    with pytest.raises(ProtocolError, match="expected"):
        fmi.host_bisnp(6, LINE_Y)
    fmi.host_bisnp(6, LINE_X)


def test_bi_across_inflight_read(fmi):
    """Counterexamples messages_hit_not_held and messages_pool_parks_read.

    The snoop waits for the read's data, so the pool must return the read without waiting for the BI's
    response.
    """
    fmi.host_req(OP_READ, LINE_X, 1)
    read_out(fmi, LINE_X, 0)
    bi(fmi, 2, LINE_X)
    assert not fmi.snoop_ready(2)
    with pytest.raises(ProtocolError, match="has not been accepted"):
        fmi.host_bisnp(2, LINE_X)
    read_back(fmi, 0, 5)
    assert not fmi.snoop_ready(2)
    fmi.host_rsp(1, 0, line_data(5))
    fmi.host_bisnp(2, LINE_X)


def test_bi_across_several_reads_of_one_line(fmi):
    fmi.host_req(OP_READ, LINE_X, 1)
    fmi.host_req(OP_READ, LINE_X, 2)
    fmi.host_req(OP_READ, LINE_Y, 3)
    read_out(fmi, LINE_X, 0)
    read_out(fmi, LINE_X, 1)
    read_out(fmi, LINE_Y, 2)
    bi(fmi, 9, LINE_X)
    assert fmi.snoops[9].wait == {0, 1}
    read_back(fmi, 0, 1)
    read_back(fmi, 1, 2)
    fmi.host_rsp(1, 0, line_data(1))
    assert not fmi.snoop_ready(9)
    fmi.host_rsp(2, 0, line_data(2))
    assert fmi.snoop_ready(9)


def test_bi_match_in_retire_cycle(fmi):
    """Counterexample pipeline_match_takes_retiring: a read accepted before the match is left out."""
    fmi.host_req(OP_READ, LINE_X, 1)
    read_out(fmi, LINE_X, 0)
    read_back(fmi, 0, 5)
    fmi.host_rsp(1, 0, line_data(5))
    bi(fmi, 2, LINE_X)
    assert fmi.snoop_must_be_miss(2)


def test_bi_hit_waits_for_response_not_data(fmi):
    """Counterexample pipeline_mask_clears_at_pick, bench case bi_hit_host_rsp_stalled."""
    fmi.host_req(OP_READ, LINE_X, 1)
    read_out(fmi, LINE_X, 0)
    read_back(fmi, 0, 5)
    bi(fmi, 2, LINE_X)
    assert fmi.expected_responses() == [(1, 0, line_data(5))]
    assert not fmi.snoop_ready(2)


def test_read_allocated_after_match_is_not_waited_for(fmi):
    """Counterexample messages_pool_forgets_late_read, bench case read_after_bi_same_line.

    The snoop may reach the host before this read's data, so the pool must order the read after its BI
    and treat the host as holding the line again.
    """
    bi(fmi, 2, LINE_X)
    fmi.host_req(OP_READ, LINE_X, 1)
    read_out(fmi, LINE_X, 0)
    assert fmi.snoop_ready(2)
    fmi.host_bisnp(2, LINE_X)


def test_read_not_yet_sent_may_or_may_not_hit(fmi):
    fmi.host_req(OP_READ, LINE_X, 1)
    bi(fmi, 2, LINE_X)
    assert fmi.snoop_ready(2)
    assert not fmi.snoop_must_be_miss(2)


def test_bi_with_no_mapping_is_answered_by_the_block(fmi):
    fmi.fab_rx([Header(RX_BI_REQ, target=TARGET + 1, tag=4, line=dpa(LINE_X))])
    assert fmi.reg_read(REG_BI_UNMAPPED) == 1
    assert not fmi.snoop_ready(4)
    fmi.fab_tx(Header(TX_BI_RSP, tag=4 | NO_MAPPING))
    with pytest.raises(ProtocolError):
        fmi.fab_tx(Header(TX_BI_RSP, tag=4 | NO_MAPPING))


def test_writeback_before_bi_rsp(fmi):
    """Counterexamples messages_birsp_not_behind_writes and messages_pool_parks_write."""
    for number in range(3):
        fmi.host_req(OP_WRITE, LINE_Y, 10 + number, line_data(number))
    fmi.host_req(OP_WRITE, LINE_X, 20, line_data(0xD))
    bi(fmi, 1, LINE_X)
    fmi.host_bisnp(1, LINE_X)
    fmi.host_birsp(1, 0x2)
    for number in range(3):
        fmi.fab_tx(Header(TX_WRITE, vc=1, target=TARGET, tag=number, line=dpa(LINE_Y)), line_data(number))
    with pytest.raises(ProtocolError, match="before an earlier write"):
        fmi.fab_tx(Header(TX_BI_RSP, tag=1, aux=0x2))
    fmi.fab_tx(Header(TX_WRITE, vc=1, target=TARGET, tag=3, line=dpa(LINE_X)), line_data(0xD))
    fmi.fab_tx(Header(TX_BI_RSP, tag=1, aux=0x2))


def test_writeback_waits_at_host_req(fmi):
    """Counterexample messages_host_birsp_before_writeback.

    The block orders the BI_RSP only behind writes already accepted, so a writeback still waiting at
    host_req is not covered. The host must offer it first.
    """
    bi(fmi, 1, LINE_X)
    fmi.host_bisnp(1, LINE_X)
    fmi.host_birsp(1, 0)
    fmi.fab_tx(Header(TX_BI_RSP, tag=1, aux=0))
    fmi.host_req(OP_WRITE, LINE_X, 20, line_data(0xD))


def test_decode_error_write_before_bi_rsp(fmi):
    """Counterexample messages_error_write_not_finished."""
    fmi.host_req(OP_WRITE, UNMAPPED, 3, line_data(1))
    bi(fmi, 1, LINE_X)
    fmi.host_bisnp(1, LINE_X)
    fmi.host_birsp(1, 0)
    fmi.fab_tx(Header(TX_BI_RSP, tag=1, aux=0))
    fmi.host_cmp(3, 1)


def test_pool_rules_are_checked(fmi):
    bi(fmi, 1, LINE_X)
    with pytest.raises(ProtocolError, match="second BI for a line"):
        bi(fmi, 2, LINE_X)
    with pytest.raises(ProtocolError, match="reused"):
        bi(fmi, 1, LINE_Y)
    with pytest.raises(ProtocolError, match="two BI_REQ"):
        fmi.fab_rx([Header(RX_BI_REQ, target=TARGET, tag=5, line=1),
                    Header(RX_BI_REQ, target=TARGET, tag=6, line=2)])


def test_header_round_trip():
    header = Header(TX_READ, vc=3, target=0x3F, tag=0x2A, aux=0xF, line=(1 << 42) - 1)
    assert Header.decode(header.encode()) == header
    assert Header(TX_RESET).encode() == 4


CASES = sorted((Path(__file__).resolve().parents[1] / "cases" / "model").glob("*.json"))


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_bad_trace_is_rejected(path):
    case = json.loads(path.read_text())
    model = replay(case["events"][:-1])
    with pytest.raises(ProtocolError, match=case["error"]):
        replay(case["events"][-1:], model)


def test_bad_traces_present():
    assert len(CASES) >= 3
