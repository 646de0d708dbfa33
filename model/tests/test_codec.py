# Hsiao (72,64) code

import itertools
import random

import pytest

import sre_model as model

RANDOM_WORDS = 64


def spec_columns():
    weight3 = [b for b in range(256) if bin(b).count("1") == 3]
    weight5 = [b for b in range(256) if bin(b).count("1") == 5]
    return weight3 + weight5[:8] + [1 << k for k in range(8)]


@pytest.fixture(scope="module")
def words():
    generator = random.Random(0x5E5E)
    return [0, model.DATA_MASK] + [generator.getrandbits(64) for _ in range(RANDOM_WORDS)]


def test_columns_follow_the_definition():
    assert list(model.COLUMNS) == spec_columns()
    assert model.COLUMNS[0:3] == (0x07, 0x0B, 0x0D)
    assert model.COLUMNS[56] == 0x1F
    assert len(set(model.COLUMNS)) == 72
    assert all(bin(column).count("1") % 2 == 1 for column in model.COLUMNS)


def test_check_bits_are_column_parities(words):
    columns = spec_columns()
    for data in words:
        codeword = model.encode(data)
        assert codeword & model.DATA_MASK == data
        for k in range(8):
            parity = 0
            for j in range(64):
                if (data >> j) & 1 and (columns[j] >> k) & 1:
                    parity ^= 1
            assert (codeword >> (64 + k)) & 1 == parity


def test_known_codewords():
    assert model.encode(0) == 0
    assert model.encode(1) >> 64 == 0x07
    assert model.encode(1 << 56) >> 64 == 0x1F
    assert model.encode(0b111) >> 64 == 0x07 ^ 0x0B ^ 0x0D


def test_syndrome_is_xor_of_columns(words):
    columns = spec_columns()
    generator = random.Random(7)
    for _ in range(200):
        codeword = generator.getrandbits(72)
        expected = 0
        for bit in range(72):
            if (codeword >> bit) & 1:
                expected ^= columns[bit]
        assert model.syndrome(codeword) == expected


def test_every_single_error_is_corrected(words):
    for data in words:
        codeword = model.encode(data)
        assert model.syndrome(codeword) == 0
        for bit in range(72):
            choice, chosen, fixed = model.decode(codeword ^ (1 << bit))
            assert choice == model.AT_RAW
            assert chosen == model.COLUMNS[bit]
            assert fixed == codeword


def test_every_double_error_is_detected(words):
    for data in words[:8]:
        codeword = model.encode(data)
        for first, second in itertools.combinations(range(72), 2):
            choice, _, fixed = model.decode(codeword ^ (1 << first) ^ (1 << second))
            assert choice == model.UNCORRECTABLE
            assert fixed == codeword ^ (1 << first) ^ (1 << second)


def test_word_layout():
    data = random.Random(3).getrandbits(256)
    word = model.encode_word(data)
    for i in range(4):
        codeword = (word >> (72 * i)) & model.CODEWORD_MASK
        assert codeword == model.encode((data >> (64 * i)) & model.DATA_MASK)
    assert model.word_data(word) == data
