# Directed scenarios and their vector files

import pytest

import gen_vectors
import sre_model as model


@pytest.fixture(scope="module")
def runs():
    return {name: gen_vectors.run_scenario(name) for name in gen_vectors.SCENARIOS}


def reads_with_data(name, run):
    written = {}
    responses = iter(run.responses)
    for op in gen_vectors.flatten(gen_vectors.SCENARIOS[name]()):
        if op[0] == "write":
            written[(op[1], op[2])] = op[3]
        elif op[0] == "read":
            yield op, written[(op[1], op[2])], next(responses)


def log_kinds(run, channel):
    return [(entry["address"], entry["kind"], entry["mask"]) for entry in run.log_entries(channel)]


def value(run, name, channel=None, index=-1):
    return run.check_values(name, channel)[index]


@pytest.mark.parametrize("name", list(gen_vectors.SCENARIOS))
def test_vector_files_are_current(name, runs):
    run = runs[name]
    assert (gen_vectors.VECTOR_DIR / f"{name}.ops.hex").read_text().splitlines() == run.ops
    assert (gen_vectors.VECTOR_DIR / f"{name}.exp.hex").read_text().splitlines() == run.expected
    assert len(run.ops) <= gen_vectors.MAX_OPS
    assert all(len(line) == 80 for line in run.ops) and all(len(line) == 68 for line in run.expected)


@pytest.mark.parametrize("name", [name for name in gen_vectors.SCENARIOS if name != "columns"])
def test_no_wrong_data_is_passed_as_good(name, runs):
    for op, data, response in reads_with_data(name, runs[name]):
        assert response.tag == op[3] and response.channel == op[1]
        if not response.poisoned:
            assert response.data == data, f"{name}: tag {op[3]:#x}"


def test_line_encoding():
    line = gen_vectors.op_line(0x03, channel=1, address=0xABCDE, tag=287, value=2, data=0x55)
    word = int(line, 16)
    assert word >> 312 == 0x03 and (word >> 304) & 0xFF == 1
    assert (word >> 284) & 0xFFFFF == 0xABCDE and (word >> 272) & 0x1FF == 287
    assert (word >> 256) & 0xFFFF == 2 and word & ((1 << 256) - 1) == 0x55
    response = model.Response(1, 0xABC, 0x1234, True, False)
    assert gen_vectors.response_line(response) == f"{(1 << 271) | (1 << 269) | (0xABC << 256) | 0x1234:068X}"
    apb = int(gen_vectors.op_line(0x08, address=0x228, data=(0xFFFF << 32) | 7), 16)
    assert (apb >> 284) & 0xFFF == 0x228 and apb & 0xFFFFFFFF == 7 and (apb >> 32) & 0xFFFFFFFF == 0xFFFF


def test_codec(runs):
    run = runs["codec"]
    results = list(reads_with_data("codec", run))
    first, second = results[:26], results[26:]
    assert all(r.corrected and not r.poisoned for _, _, r in first[:16])
    assert not first[16][2].corrected and not first[16][2].poisoned
    assert all(r.corrected and r.poisoned for _, _, r in first[17:25])
    assert first[25][2].corrected and not first[25][2].poisoned
    for k, (_, data, response) in enumerate(first[17:25]):
        damaged = k % 4
        keep = ~(model.DATA_MASK << (64 * damaged))
        assert response.data & keep == data & keep
    assert all(not r.corrected and not r.poisoned for _, _, r in second[:16])
    assert all(r.poisoned and not r.corrected for _, _, r in second[16:24])
    assert value(run, "CNT_REPAIRED", 0) == 16 and value(run, "CNT_REPAIRED", 1) == 9


def test_columns(runs):
    run = runs["columns"]
    for k, (_, data, response) in enumerate(reads_with_data("columns", run)):
        bits = sum(1 << (64 * i + 4 * k + i) for i in range(4))
        assert response.corrected and not response.poisoned
        assert response.data == data ^ bits
    assert value(run, "CNT_CORRECTED", 0) == 16 and value(run, "LEVELS", 0) == 16


def test_patch(runs):
    run = runs["patch"]
    assert [(r.corrected, r.poisoned) for r in run.responses] == [(True, False), (True, False), (False, False)]
    entry = run.log_entries(0)[0]
    assert (entry["kind"], entry["mask"], entry["syndrome"]) == (0, 0b0010, model.COLUMNS[17])
    assert value(run, "CNT_REPEAT", 0, 0) == 1 and value(run, "CNT_REPAIRED", 0) == 1
    assert value(run, "CNT_CORRECTED", 0) == 0


def test_stuck(runs):
    run = runs["stuck"]
    assert all(r.corrected and not r.poisoned for r in run.responses)
    assert [kind for _, kind, _ in log_kinds(run, 0)] == [0, 3, 0, 1]
    assert value(run, "CNT_FAILED", 0) == 1 and value(run, "CNT_REPAIRED", 0) == 2
    assert run.check_values("IRQ_STATUS") == [0x10, 0x00]
    entry = run.block.channels[0].find_entry(0x5A5A5)[1]
    assert entry.failed == [False, True, False, False] and entry.patches[1] == model.COLUMNS[21]


def test_stale(runs):
    run = runs["stale"]
    by_tag = {r.tag: r for r in run.responses}
    assert by_tag[0x043].corrected and by_tag[0x045].corrected and not by_tag[0x045].poisoned
    assert by_tag[0x046].poisoned and not by_tag[0x046].corrected
    assert not by_tag[0x047].corrected and by_tag[0x048].poisoned
    assert [(kind, mask) for _, kind, mask in log_kinds(run, 0)] == [(0, 1), (0, 1), (1, 1), (2, 1)]
    assert [entry["syndrome"] for entry in run.log_entries(0)[2:]] == [0x0B ^ 0x0D, 0x0B ^ 0x0D]


def test_partial(runs):
    run = runs["partial"]
    assert [(r.corrected, r.poisoned) for r in run.responses] == [
        (True, True), (True, True), (False, True), (False, False)]
    assert log_kinds(run, 0) == [(0x0BEEF, 2, 0b0101)]
    assert value(run, "CNT_REPAIRED", 0) == 1 and value(run, "IRQ_STATUS") == 0x04


def test_refused(runs):
    run = runs["refused"]
    assert value(run, "LEVELS", 0, 1) == 64 and value(run, "CNT_QUEUE_DROP", 0, 0) == 1
    assert log_kinds(run, 0) == [(0x40040, 4, 0b0001)]
    assert value(run, "CNT_REPAIRED", 0, 0) == 64
    assert value(run, "LEVELS", 0, 3) == 1
    assert value(run, "CNT_REPAIRED", 0) == 65 and value(run, "LEVELS", 0) == 0
    assert not run.responses[-1].corrected


def test_log(runs):
    run = runs["log"]
    first, second = 0x1C0DE, 0x1C0DF
    assert log_kinds(run, 1) == [(first, 0, 0b0001), (second, 2, 0b0010), (first, 0, 0b0100), (first, 0, 0b0001)]
    assert value(run, "CNT_REPEAT", 1, 0) == 2
    assert value(run, "CNT_UNCORRECTABLE", 1) == 3
    assert value(run, "IRQ_STATUS") == 0x08


def test_setfull(runs):
    run = runs["setfull"]
    kinds = [kind for _, kind, _ in log_kinds(run, 0)]
    assert kinds == [0, 0, 0, 0, 5, 5, 5, 0, 0]
    assert value(run, "CNT_SET_DROP", 0) == 5 and value(run, "LEVELS", 0, 0) == 4
    assert all(r.corrected for r in run.responses if r.tag != 0x0A6)


def test_generator_rejects_an_order_dependent_scenario(monkeypatch):
    bad = [gen_vectors.repair(0, False), gen_vectors.write(0, 1, 0), gen_vectors.flip(0, 1, 3)]
    monkeypatch.setitem(gen_vectors.SCENARIOS, "bad", lambda: bad)
    with pytest.raises(ValueError):
        gen_vectors.run_scenario("bad")
