# Corrupt shadow entries

import sre_model as model

ADDRESS = 0x12345
SET = ADDRESS % model.SETS
DATA = 0x0123456789ABCDEF_FEDCBA9876543210_0F1E2D3C4B5A6978_8796A5B4C3D2E1F0
COLUMN = model.COLUMNS


def new_channel():
    channel = model.Channel(0)
    channel.control = 0
    channel.lookup_write(ADDRESS, DATA)
    return channel


def put(channel, way, address=ADDRESS, **fields):
    entry = model.ShadowEntry(address >> 7)
    for name, value in fields.items():
        setattr(entry, name, value)
    channel.shadow[address % model.SETS][way] = entry
    return entry


def read(channel, address=ADDRESS, source=model.LIVE):
    return channel.handle_return(address, channel.device.read(address), source)


def test_one_flip_damages_an_entry_and_a_second_restores_it():
    channel = new_channel()
    entry = put(channel, 1, patches=[COLUMN[3], 0, 0, 0], levels=[1, 0, 0, 0])
    channel.flip_shadow(ADDRESS, 1, 20)
    assert isinstance(channel.shadow[SET][1], model.DamagedEntry)
    assert channel.find_entry(ADDRESS) == (None, None)
    channel.flip_shadow(ADDRESS, 1, 20)
    assert channel.shadow[SET][1] == entry


def test_matching_entry_with_a_parity_error_is_rewritten_in_its_way():
    # Way 0 is free, but the new entry replaces the damaged one in way 2
    channel = new_channel()
    put(channel, 2, patches=[COLUMN[3], 0, 0, 0], levels=[1, 0, 0, 0], queued=True)
    channel.flip_shadow(ADDRESS, 2, 20)
    channel.device.flip(ADDRESS, 3)
    result = read(channel)
    assert result.choices[0] == model.AT_RAW and result.data == DATA
    assert result.pushed and result.new_mask == 0b0001
    assert channel.counters["CNT_PARITY"] == 1
    assert channel.allocation_trace[-1] == (ADDRESS, 2)
    assert channel.shadow[SET][0] is None
    assert channel.find_entry(ADDRESS)[0] == 2

    result = read(channel)
    assert result.choices[0] == model.BY_PATCH and not result.pushed
    assert channel.counters["CNT_PARITY"] == 1 and channel.counters["CNT_REPEAT"] == 1


def test_damaged_entry_is_decoded_without_its_patch():
    # Under its patch the word would be a second upset; without it the codeword is uncorrectable
    channel = new_channel()
    put(channel, 1, patches=[0, COLUMN[10], 0, 0], levels=[0, 1, 0, 0], queued=True)
    channel.flip_shadow(ADDRESS, 1, 61)
    channel.device.flip(ADDRESS, 72 + 10)
    channel.device.flip(ADDRESS, 72 + 20)
    result = read(channel)
    assert result.choices[1] == model.UNCORRECTABLE and result.poisoned and not result.corrected
    assert model.unpack_log_entry(result.log_entry)["kind"] == model.KIND_UNCORRECTABLE
    entry = channel.shadow[SET][1]
    assert entry.patches == [0] * 4 and entry.levels == [0, 2, 0, 0] and not entry.queued


def test_clean_read_leaves_a_damaged_entry_and_counts_it():
    channel = new_channel()
    put(channel, 0, patches=[COLUMN[7], 0, 0, 0], levels=[1, 0, 0, 0])
    channel.flip_shadow(ADDRESS, 0, 60)
    damaged = channel.shadow[SET][0]
    for _ in range(2):
        result = read(channel)
        assert result.choices == [model.CLEAN] * 4 and result.log_entry is None
    assert channel.shadow[SET][0] == damaged
    assert channel.counters["CNT_PARITY"] == 2


def test_damaged_entry_of_another_word_counts_and_reads_as_free():
    channel = new_channel()
    put(channel, 0, address=ADDRESS + 0x80, levels=[2, 0, 0, 0])
    channel.flip_shadow(ADDRESS, 0, 5)
    channel.device.flip(ADDRESS, 40)
    read(channel)
    assert channel.counters["CNT_PARITY"] == 1
    assert channel.find_entry(ADDRESS)[0] == 0


def test_word_in_two_ways_is_decided_without_an_entry_and_the_damaged_way_cleared():
    channel = new_channel()
    kept = put(channel, 0, patches=[COLUMN[5], 0, 0, 0], failed=[True, False, False, False], levels=[1, 0, 0, 0])
    put(channel, 3, levels=[0, 0, 2, 0])
    channel.flip_shadow(ADDRESS, 3, 61)
    channel.device.flip(ADDRESS, 5)
    result = read(channel)
    assert result.choices[0] == model.AT_RAW and result.data == DATA
    assert not result.pushed and not result.set_full and result.new_mask == 0b0001
    assert channel.counters["CNT_PARITY"] == 1
    assert channel.shadow[SET][3] is None and channel.shadow[SET][0] == kept

    result = read(channel)
    assert result.choices[0] == model.BY_PATCH and result.log_entry is None
    assert channel.counters["CNT_REPEAT"] == 1 and channel.counters["CNT_PARITY"] == 1


def test_word_in_two_good_ways_clears_the_lower_one():
    channel = new_channel()
    put(channel, 1, patches=[0, 0, 0, COLUMN[40]], levels=[0, 0, 0, 1], queued=True)
    upper = put(channel, 2, patches=[0, 0, 0, COLUMN[40]], levels=[0, 0, 0, 1], queued=True, scrub_pass=1)
    channel.device.flip(ADDRESS, 3 * 72 + 40)
    result = read(channel, source=model.SCRUB)
    assert result.choices[3] == model.AT_RAW and not result.pushed
    assert channel.counters["CNT_PARITY"] == 1
    assert channel.shadow[SET][1] is None and channel.shadow[SET][2] == upper


def test_word_in_two_ways_of_a_full_set_is_not_a_set_full_event():
    channel = new_channel()
    put(channel, 0)
    put(channel, 1, address=ADDRESS + 0x80, levels=[1, 0, 0, 0])
    put(channel, 2, address=ADDRESS + 0x100, levels=[1, 0, 0, 0])
    put(channel, 3)
    channel.device.flip(ADDRESS, 17)
    result = read(channel)
    assert not result.set_full and channel.counters["CNT_SET_DROP"] == 0
    assert model.unpack_log_entry(result.log_entry)["kind"] == model.KIND_CORRECTED
    assert channel.shadow[SET][0] is None and channel.shadow[SET][3] is not None
