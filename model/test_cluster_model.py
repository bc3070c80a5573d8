import cluster_model as cm
import link_model as lm


def test_chain_positions():
    assert [cm.chain_position(tile) for tile in range(8)] == [
        ("west", 3), ("west", 2), ("west", 1), ("west", 0),
        ("east", 0), ("east", 1), ("east", 2), ("east", 3)]


def test_arbiter_ties_follow_the_last_winner():
    arbiter = cm.Arbiter(last=5)
    assert arbiter.order(dict(enumerate((5, 9, 5, 2, 9, 5, 0, 2))), 1) == [1, 4, 5, 0, 2, 3, 7, 6]
    arbiter = cm.Arbiter(last=2)
    assert arbiter.order(dict(enumerate((7, 6, 5, 4, 3, 2, 1, 0))), 0) == [3, 4, 5, 6, 7, 0, 1, 2]


def test_arbiter_serves_other_kinds_before_open():
    arbiter = cm.Arbiter()
    assert arbiter.order({0: 0xFFFF, 6: None, 2: None}, 1) == [2, 6, 0]


def test_config_reaches_the_right_tile():
    model = cm.ClusterModel()
    for tile in range(8):
        model.config(cm.config_beats(1, lm.REG_IDLE_LIMIT, 10 + tile, tile=tile))
    for tile in range(8):
        response = model.config(cm.config_beats(0, lm.REG_IDLE_LIMIT, tile=tile))
        assert lm.int_to_lanes(response.data)[2] == 10 + tile


def test_bad_requests_are_answered_with_an_error_and_make_no_access():
    model = cm.ClusterModel()
    for kind, bit in (("crc", cm.CFG_CRC_ERROR), ("kind", cm.CFG_MALFORMED),
                      ("length", cm.CFG_MALFORMED), ("dwords", cm.CFG_MALFORMED),
                      ("two_beats", cm.CFG_MALFORMED)):
        response = model.config(cm.malformed_beats(kind, 1, lm.REG_IDLE_LIMIT, 7, tile=2))
        lanes = lm.int_to_lanes(response.data)
        assert lanes[1] >> 30 & 1 and lanes[2] == 0
        assert lanes[3] == lm.crc_dword(lanes[:3])
        assert model.registers.status & bit
    assert model.tiles[2].idle_limit == lm.IDLE_LIMIT_RESET
    assert model.registers.cfg_count == 5


def test_closes_meet_opens_with_a_high_awt():
    arbiter = cm.Arbiter(last=2)
    requests = {tile: None if tile % 2 == 0 else 0x100 + tile for tile in range(8)}
    assert arbiter.order(requests, 1) == [4, 6, 0, 2, 7, 5, 3, 1]


def test_tiles_closed_by_the_crossbar_send_their_own_close_request():
    import gen_cluster_cases as gen
    orders = gen.arbitration_orders()
    assert orders[1] == [1, 4, 0, 3]
    assert [len(order) for order in orders] == [8, 4, 8, 8, 8]


# GENERATED CASES

def test_committed_cases_are_current(tmp_path):
    import pathlib
    import subprocess
    import sys
    here = pathlib.Path(__file__).resolve().parent
    committed = here.parent / "tests" / "cases" / "cluster"
    subprocess.run([sys.executable, str(here / "gen_cluster_cases.py"), "--out", str(tmp_path)],
                   check=True)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
