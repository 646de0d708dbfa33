# Murphi counterexamples replayed through the reference model

from pathlib import Path

import pytest

import sre_model as model

CASE_DIR = Path(__file__).resolve().parents[2] / "tests" / "cases"
SCENARIOS = sorted(CASE_DIR.glob("murphi_*.scn"))


class ScenarioError(Exception):
    pass


def replay(path):
    channel = model.Channel(0)
    channel.control = 0
    words = {}
    stored = {}
    checks = 0

    def address(name):
        if name not in words:
            raise ScenarioError(f"unknown word {name}")
        return words[name]

    def handle(name, source, return_pass=0):
        where = address(name)
        return channel.handle_return(where, channel.device.read(where), source, return_pass)

    for number, raw in enumerate(path.read_text().splitlines(), 1):
        fields = raw.split("#", 1)[0].split()
        if not fields:
            continue
        op, args = fields[0], fields[1:]
        try:
            if op == "word" and len(args) == 2:
                words[args[0]] = int(args[1], 0)
                channel.lookup_write(words[args[0]], 0x0123456789ABCDEF * (len(words) + 1))
            elif op == "flip" and len(args) == 2:
                channel.device.flip(address(args[0]), int(args[1]))
            elif op == "pass" and len(args) == 1:
                channel.scrub_pass = int(args[0])
            elif op == "live" and len(args) == 1:
                handle(args[0], model.LIVE)
            elif op == "scrub" and len(args) == 2:
                handle(args[0], model.SCRUB, int(args[1]))
            elif op == "repair" and len(args) == 1:
                where = address(args[0])
                if (where, True) not in channel.queue:
                    raise ScenarioError(f"repair read of {args[0]}, which is not queued")
                channel.queue.remove((where, True))
                stored[args[0]] = handle(args[0], model.REPAIR).stored
            elif op == "write" and len(args) == 1:
                channel.device.write(address(args[0]), stored.pop(args[0]))
            elif op == "verify" and len(args) == 1:
                handle(args[0], model.VERIFY)
            elif op == "expect" and len(args) >= 2:
                entry = channel.find_entry(address(args[0]))[1]
                if args[1:] == ["none"]:
                    assert entry is None, f"line {number}: {args[0]} holds a shadow entry"
                else:
                    assert entry is not None, f"line {number}: {args[0]} holds no shadow entry"
                    for state in args[1:]:
                        if state == "queued":
                            assert entry.queued, f"line {number}: {args[0]} is not queued"
                        elif state == "patched":
                            assert entry.patches[0], f"line {number}: {args[0]} has no patch"
                        else:
                            raise ScenarioError(f"unknown state {state}")
                checks += 1
            else:
                raise ScenarioError("cannot parse")
        except (ScenarioError, KeyError, ValueError) as error:
            raise ScenarioError(f"{path.name}:{number}: {error}: '{raw}'") from error
    return checks


def test_scenarios_exist():
    assert SCENARIOS, f"no murphi_*.scn in {CASE_DIR}"


@pytest.mark.parametrize("path", SCENARIOS, ids=[path.stem for path in SCENARIOS])
def test_counterexample_replays(path):
    assert replay(path) > 0


def test_replay_rejects_a_resurrected_line(tmp_path):
    bad = tmp_path / "murphi_bad.scn"
    bad.write_text("word B 0x12385\nflip B 3\nlive B\nexpect B none\n")
    with pytest.raises(AssertionError):
        replay(bad)


def test_replay_rejects_an_unparsed_line(tmp_path):
    bad = tmp_path / "murphi_bad.scn"
    bad.write_text("word B 0x12385\nscrub B\n")
    with pytest.raises(ScenarioError):
        replay(bad)
