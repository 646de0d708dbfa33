# Patch choice and return decisions

import pytest

import sre_model as model

ADDRESS = 0x12345
DATA = 0x0123456789ABCDEF_FEDCBA9876543210_0F1E2D3C4B5A6978_8796A5B4C3D2E1F0
COLUMN = model.COLUMNS


def new_channel(data=DATA, address=ADDRESS):
    channel = model.Channel(0)
    channel.control = 0
    channel.lookup_write(address, data)
    return channel


def entry_of(channel, address=ADDRESS):
    return channel.find_entry(address)[1]


# Place an entry as a read after the last update of its word leaves it
def place(channel, address=ADDRESS, **fields):
    entry = model.ShadowEntry(address >> 7)
    for name, value in fields.items():
        setattr(entry, name, value)
    ways = channel.shadow[address % model.SETS]
    ways[ways.index(None)] = entry
    if address in channel.records:
        channel.records.remove(address)
    return entry


def read(channel, address=ADDRESS, source=model.LIVE, return_pass=0):
    return channel.handle_return(address, channel.device.read(address), source, return_pass)


# Return a read that was outstanding at the last update of its word
def older_read(channel, address=ADDRESS, source=model.LIVE, raw_word=None):
    if raw_word is None:
        raw_word = channel.device.read(address)
    return channel.handle_return(address, raw_word, source, before_update=True)


# Choice order
@pytest.mark.parametrize(
    "raw, patch, choice",
    [
        (0x00, 0x00, model.CLEAN),
        (0x00, 0x07, model.CLEAN),
        (0x07, 0x07, model.BY_PATCH),
        (0x0B, 0x00, model.AT_RAW),
        (0x0B, 0x07, model.AT_RAW),
        (0x01, 0x00, model.AT_RAW),
        (0x0B ^ 0x0D, 0x0B, model.SECOND_UPSET),
        (0x0B ^ 0x0D, 0x00, model.UNCORRECTABLE),
        (0x5B, 0x00, model.UNCORRECTABLE),
        (0x7F, 0x00, model.UNCORRECTABLE),
        (0x06, 0x70, model.UNCORRECTABLE),
    ],
)
def test_choice(raw, patch, choice):
    assert model.choose(raw, patch)[0] == choice


def test_patch_equal_to_raw_is_corrected_by_the_patch():
    choice, chosen = model.choose(0x0E, 0x0E)
    assert (choice, chosen) == (model.BY_PATCH, 0)


# Decision table rows
def test_corrected_at_raw_stores_a_pending_patch_and_pushes():
    channel = new_channel()
    channel.device.flip(ADDRESS, 72 + 5)
    result = read(channel)
    entry = entry_of(channel)
    assert result.choices[1] == model.AT_RAW
    assert result.data == DATA and result.corrected and not result.poisoned
    assert entry.patches == [0, COLUMN[5], 0, 0]
    assert entry.failed == [False] * 4
    assert entry.levels == [0, 1, 0, 0]
    assert entry.queued and result.pushed
    assert list(channel.queue) == [(ADDRESS, True)]
    assert model.unpack_log_entry(result.log_entry) == {
        "address": ADDRESS, "mask": 0b0010, "syndrome": COLUMN[5], "kind": model.KIND_CORRECTED, "timestamp": 0}


def test_corrected_by_pending_patch_pushes_only_when_not_queued():
    channel = new_channel()
    channel.device.flip(ADDRESS, 9)
    place(channel, patches=[COLUMN[9], 0, 0, 0], levels=[1, 0, 0, 0])
    result = read(channel)
    assert result.choices[0] == model.BY_PATCH and result.pushed
    assert result.log_entry is None and channel.counters["CNT_REPEAT"] == 1

    result = read(channel)
    assert not result.pushed and len(channel.queue) == 1


def test_corrected_by_failed_patch_does_not_push():
    channel = new_channel()
    channel.device.flip(ADDRESS, 9)
    place(channel, patches=[COLUMN[9], 0, 0, 0], failed=[True, False, False, False])
    result = read(channel)
    assert result.choices[0] == model.BY_PATCH and not result.pushed
    assert result.new_mask == 0b0001 and result.log_entry is not None


def test_clean_clears_a_pending_patch_and_keeps_a_failed_one():
    channel = new_channel()
    place(channel, patches=[COLUMN[1], COLUMN[2], 0, 0], failed=[False, True, False, False], levels=[1, 1, 0, 0])
    result = read(channel)
    entry = entry_of(channel)
    assert result.choices == [model.CLEAN] * 4 and not result.corrected
    assert entry.patches == [0, COLUMN[2], 0, 0]
    assert entry.levels == [0, 0, 0, 0]
    assert channel.counters["CNT_REPEAT"] == 0


def test_empty_entry_is_written_back_invalid():
    channel = new_channel()
    place(channel, patches=[COLUMN[1], 0, 0, 0], levels=[1, 0, 0, 0])
    read(channel)
    assert entry_of(channel) is None


def test_stale_patch_is_replaced_and_failed_bit_cleared():
    channel = new_channel()
    channel.device.flip(ADDRESS, 1)
    place(channel, patches=[COLUMN[0], 0, 0, 0], failed=[True, False, False, False], levels=[1, 0, 0, 0])
    result = read(channel)
    entry = entry_of(channel)
    assert result.choices[0] == model.AT_RAW and result.data == DATA
    assert entry.patches[0] == COLUMN[1] and entry.failed[0] is False
    assert result.pushed and result.new_mask == 0


def test_second_upset_keeps_the_patch_and_pushes():
    channel = new_channel()
    channel.device.flip(ADDRESS, 2 * 72 + 1)
    channel.device.flip(ADDRESS, 2 * 72 + 2)
    place(channel, patches=[0, 0, COLUMN[1], 0], levels=[0, 0, 1, 0])
    result = read(channel)
    entry = entry_of(channel)
    assert result.choices[2] == model.SECOND_UPSET
    assert result.data == DATA and result.corrected
    assert entry.patches[2] == COLUMN[1] and entry.levels[2] == 2
    assert result.pushed
    fields = model.unpack_log_entry(result.log_entry)
    assert (fields["kind"], fields["mask"]) == (model.KIND_SECOND_UPSET, 0b0100)
    assert fields["syndrome"] == COLUMN[1] ^ COLUMN[2]


def test_uncorrectable_records_its_level_but_no_patch():
    channel = new_channel()
    channel.device.flip(ADDRESS, 3 * 72 + 10)
    channel.device.flip(ADDRESS, 3 * 72 + 11)
    result = read(channel)
    entry = entry_of(channel)
    assert result.poisoned and not result.corrected and not result.pushed
    assert entry.patches == [0] * 4 and entry.levels == [0, 0, 0, 2] and not entry.queued
    assert (result.data >> 192) == ((DATA >> 192) ^ (0b11 << 10))
    assert channel.irq_uncorrectable

    result = read(channel)
    assert result.log_entry is None and channel.counters["CNT_REPEAT"] == 1
    assert channel.counters["CNT_UNCORRECTABLE"] == 2


def test_kind_priority_and_mask():
    channel = new_channel()
    channel.device.flip(ADDRESS, 72 + 3)
    channel.device.flip(ADDRESS, 2 * 72 + 4)
    channel.device.flip(ADDRESS, 2 * 72 + 5)
    result = read(channel)
    fields = model.unpack_log_entry(result.log_entry)
    assert fields["kind"] == model.KIND_UNCORRECTABLE
    assert fields["mask"] == 0b0110
    assert fields["syndrome"] == COLUMN[3]
    assert result.corrected and result.poisoned and result.pushed


def test_uncorrectable_lowest_codeword_logs_raw_syndrome():
    channel = new_channel()
    channel.device.flip(ADDRESS, 4)
    channel.device.flip(ADDRESS, 5)
    fields = model.unpack_log_entry(read(channel).log_entry)
    assert fields["syndrome"] == COLUMN[4] ^ COLUMN[5] and fields["mask"] == 0b0001


# Shadow sets
def test_allocation_takes_the_lowest_free_way():
    channel = new_channel()
    neighbours = [ADDRESS + 0x80 * k for k in range(1, 4)]
    for address in neighbours:
        channel.lookup_write(address, DATA)
    place(channel, address=neighbours[0], levels=[2, 0, 0, 0])
    place(channel, address=neighbours[1], levels=[2, 0, 0, 0])
    channel.shadow[ADDRESS % model.SETS][0] = None
    channel.device.flip(ADDRESS, 0)
    read(channel)
    assert channel.find_entry(ADDRESS)[0] == 0


def test_set_full_is_logged_once_for_each_address_in_a_row():
    channel = new_channel()
    addresses = [ADDRESS + 0x80 * k for k in range(6)]
    for address in addresses:
        channel.lookup_write(address, DATA)
        channel.device.flip(address, 17)
    kinds = []
    for address in addresses[:4] + [addresses[4]] * 3 + [addresses[5], addresses[4]]:
        result = read(channel, address)
        kinds.append(None if result.log_entry is None else model.unpack_log_entry(result.log_entry)["kind"])
    assert kinds == [0, 0, 0, 0, 5, None, None, 5, 5]
    assert channel.counters["CNT_SET_DROP"] == 5
    assert channel.find_entry(addresses[4]) == (None, None)
    assert len(channel.queue) == 4


def test_push_into_full_queue_is_refused():
    channel = new_channel()
    channel.queue.extend((0x80000 + k, True) for k in range(model.QUEUE_DEPTH))
    channel.device.flip(ADDRESS, 30)
    result = read(channel)
    entry = entry_of(channel)
    assert result.refused and not result.pushed and not entry.queued
    assert model.unpack_log_entry(result.log_entry)["kind"] == model.KIND_QUEUE_FULL
    assert channel.counters["CNT_QUEUE_DROP"] == 1

    # A refused push without a new condition is not logged
    result = read(channel)
    assert result.refused and result.log_entry is None
    assert channel.counters["CNT_QUEUE_DROP"] == 2 and channel.counters["CNT_REPEAT"] == 1


def test_scrub_pushes_again_from_an_earlier_pass():
    channel = new_channel()
    channel.device.flip(ADDRESS, 30)
    place(channel, patches=[COLUMN[30], 0, 0, 0], levels=[1, 0, 0, 0], queued=True, scrub_pass=0)
    assert not read(channel, source=model.SCRUB, return_pass=0).pushed
    assert not read(channel, source=model.LIVE).pushed
    result = read(channel, source=model.SCRUB, return_pass=1)
    assert result.pushed and len(channel.queue) == 1


def test_refused_scrub_repush_keeps_the_word_queued():
    channel = new_channel()
    channel.device.flip(ADDRESS, 30)
    place(channel, patches=[COLUMN[30], 0, 0, 0], levels=[1, 0, 0, 0], queued=True, scrub_pass=0)
    channel.queue.extend((0x80000 + k, True) for k in range(model.QUEUE_DEPTH))
    channel.scrub_pass = 1
    result = read(channel, source=model.SCRUB, return_pass=1)
    entry = entry_of(channel)
    assert result.refused and not result.pushed
    assert entry.queued and entry.scrub_pass == 0

    # The word is still queued, so lookups want no push
    for _ in range(4):
        assert not read(channel).refused
    assert channel.counters["CNT_QUEUE_DROP"] == 1


def stick_wrong(channel, bit):
    channel.device.stick(ADDRESS, bit, ((model.encode_word(DATA) >> bit) & 1) ^ 1)


def repair_rounds(channel, limit):
    rounds = 0
    while channel.queue and rounds < limit:
        channel.repair_next()
        rounds += 1
    return rounds


def test_verify_with_second_upset_beyond_a_pending_patch_fails_it():
    channel = new_channel()
    stick_wrong(channel, 72 + 12)
    read(channel)
    stick_wrong(channel, 72 + 47)
    channel.control = 1
    assert repair_rounds(channel, 4) == 1 and not channel.queue
    entry = entry_of(channel)
    assert entry.patches[1] == COLUMN[12] and entry.failed == [False, True, False, False] and not entry.queued
    assert channel.counters["CNT_FAILED"] == 1 and channel.counters["CNT_REPAIRED"] == 0
    assert channel.irq_failed
    kinds = [(e["kind"], e["mask"], e["syndrome"]) for e in channel.log_trace]
    assert kinds[-2:] == [(model.KIND_SECOND_UPSET, 0b0010, COLUMN[12] ^ COLUMN[47]),
                          (model.KIND_VERIFY_FAILED, 0b0010, COLUMN[12] ^ COLUMN[47])]


def test_verify_with_second_upset_beyond_a_failed_patch_ends_the_round():
    channel = new_channel()
    stick_wrong(channel, 72 + 12)
    read(channel)
    channel.control = 1
    assert repair_rounds(channel, 4) == 1 and channel.counters["CNT_FAILED"] == 1
    stick_wrong(channel, 72 + 47)
    result = read(channel)
    assert result.choices[1] == model.SECOND_UPSET and result.pushed and result.data == DATA
    assert repair_rounds(channel, 4) == 1 and not channel.queue
    assert channel.counters["CNT_REPAIRED"] == 1 and channel.counters["CNT_FAILED"] == 1
    entry = entry_of(channel)
    assert entry.failed[1] and not entry.queued
    assert read(channel).data == DATA


def test_verify_corrected_at_raw_pushes_for_one_more_round():
    channel = new_channel()
    stick_wrong(channel, 72 + 47)
    place(channel, patches=[0, COLUMN[12], 0, 0], levels=[0, 1, 0, 0], queued=True)
    result = read(channel, source=model.VERIFY)
    entry = entry_of(channel)
    assert result.choices[1] == model.AT_RAW and result.pushed and result.failed_mask == 0
    assert entry.patches[1] == COLUMN[47] and not entry.failed[1]
    assert channel.counters["CNT_REPAIRED"] == 1
    channel.control = 1
    assert repair_rounds(channel, 4) == 1 and not channel.queue
    assert entry_of(channel).failed[1] and channel.counters["CNT_FAILED"] == 1


def test_scrub_reads_only_while_enabled():
    channel = new_channel()
    assert channel.scrub(4) == [] and channel.scrub_address == 0
    channel.write_register(0x00, 0x2)
    channel.write_register(0x08, ADDRESS - 1)
    channel.device.flip(ADDRESS, 100)
    results = channel.scrub(2)
    assert [r.corrected for r in results] == [False, True]
    assert channel.scrub_address == ADDRESS + 1 and list(channel.queue) == [(ADDRESS, True)]


def test_scrub_address_wraps_and_toggles_the_pass():
    channel = new_channel()
    channel.scrub_address = 0xFFFFF
    channel.scrub_read()
    assert channel.scrub_address == 0 and channel.scrub_pass == 1
    assert channel.read_register(0x08) == 1 << 31


# Repair and verify
def test_repair_writes_corrected_bits_and_keeps_uncorrectable_codewords():
    channel = new_channel()
    encoded = model.encode_word(DATA)
    channel.device.flip(ADDRESS, 70)
    channel.device.flip(ADDRESS, 3 * 72 + 8)
    channel.device.flip(ADDRESS, 3 * 72 + 9)
    read(channel)
    channel.control = 1
    channel.drain()
    stored = model.split_word(channel.device.words[ADDRESS])
    assert stored[0] == model.split_word(encoded)[0]
    assert stored[3] == model.split_word(encoded)[3] ^ (0b11 << 8)
    assert channel.counters["CNT_REPAIRED"] == 1
    assert read(channel).poisoned


def test_verify_with_pending_patch_marks_it_failed():
    channel = new_channel()
    bit = 72 + 40
    level = ((model.encode_word(DATA) >> bit) & 1) ^ 1
    channel.device.stick(ADDRESS, bit, level)
    read(channel)
    channel.control = 1
    logged, _ = channel.drain()
    entry = entry_of(channel)
    assert entry.failed == [False, True, False, False] and not entry.queued
    assert channel.counters["CNT_FAILED"] == 1 and channel.counters["CNT_REPAIRED"] == 0
    assert channel.irq_failed

    # Repair and verify reads through the patch start no new condition, so both count as repeats
    assert channel.counters["CNT_REPEAT"] == 2
    assert [(e["kind"], e["mask"]) for e in logged] == [(model.KIND_VERIFY_FAILED, 0b0010)]

    # A failed patch is never queued again
    assert not read(channel).pushed


def test_verify_clean_counts_repaired_and_frees_the_entry():
    channel = new_channel()
    channel.device.flip(ADDRESS, 200)
    read(channel)
    channel.control = 1
    channel.drain()
    assert entry_of(channel) is None
    assert channel.counters["CNT_REPAIRED"] == 1 and not channel.queue


def test_queue_word_check_error_is_dropped_and_logged():
    channel = new_channel()
    channel.device.flip(ADDRESS, 200)
    read(channel)
    channel.corrupt_queue_word(0)
    channel.control = 1
    logged, _ = channel.drain()
    assert [(e["kind"], e["mask"], e["syndrome"]) for e in logged] == [(model.KIND_QUEUE_CHECK, 0, 0)]
    assert channel.counters["CNT_QUEUE_CHECK"] == 1
    assert entry_of(channel).queued


def test_repair_waits_for_repair_enable():
    channel = new_channel()
    channel.device.flip(ADDRESS, 200)
    read(channel)
    channel.drain()
    assert len(channel.queue) == 1
    channel.write_register(0x00, 1)
    channel.drain()
    assert not channel.queue


# Registers and log
def test_register_reset_values():
    block = model.Block()
    assert block.apb_read(0x000) == 0x53524501
    assert block.apb_read(0x00C) == 0x3F
    assert block.apb_read(0x100) == 0x1 and block.apb_read(0x200) == 0x1
    assert block.apb_read(0x104) == 0x100
    assert block.apb_read(0x0F0) == 0 and block.apb_read(0x360) == 0 and block.apb_read(0x160) == 0


def test_counters_saturate_and_clear_on_write():
    block = model.Block()
    channel = block.channels[1]
    channel.counters["CNT_REPEAT"] = 0xFFFF
    channel.count("CNT_REPEAT")
    assert block.apb_read(0x228) == 0xFFFF
    block.apb_write(0x228, 0)
    assert block.apb_read(0x228) == 0


def test_irq_status_is_write_one_to_clear():
    block = model.Block()
    block.channels[1].irq_uncorrectable = True
    block.channels[0].irq_failed = True
    assert block.apb_read(0x008) == 0x18 and block.irq
    block.apb_write(0x00C, 0x20)
    assert not block.irq
    block.apb_write(0x008, 0x08)
    assert block.apb_read(0x008) == 0x10


def test_log_window_and_overflow():
    channel = model.Channel(0)
    for k in range(model.LOG_ENTRIES + 2):
        channel.write_log(model.pack_log_entry(k, 1, k & 0xFF, 0, timestamp=k))
    assert channel.counters["CNT_LOG_OVERFLOW"] == 2
    assert channel.read_register(0x10) == 2 | (256 << 8)
    assert channel.read_register(0x14) == 2
    low = channel.read_register(0x18)
    high = channel.read_register(0x1C)
    assert model.unpack_log_entry(low | (high << 32))["address"] == 2
    assert channel.read_register(0x14) == 3 and channel.read_register(0x10) >> 8 == 255


def test_shadow_entry_parity_is_even():
    entry = model.ShadowEntry(0x1ABC, queued=True, scrub_pass=1, patches=[0x07, 0, 0x1F, 0x80],
                              failed=[False, True, False, False], levels=[1, 2, 0, 1])
    word = entry.pack()
    assert bin(word).count("1") % 2 == 0
    assert (word >> 3) & 0x1FFF == 0x1ABC and (word >> 16) & 0xFF == 0x07 and (word >> 49) & 1 == 1


def test_stale_patch_with_two_new_upsets_is_poisoned():
    # Bits 1 and 2 upset under a patch at bit 0 that the update has made stale would decode as bit 0 and check
    # bit 0 through the patch
    channel = new_channel()
    place(channel, patches=[COLUMN[0], 0, 0, 0], levels=[1, 0, 0, 0], queued=True)
    channel.lookup_write(ADDRESS, DATA)
    channel.device.flip(ADDRESS, 1)
    channel.device.flip(ADDRESS, 2)
    raw_word = channel.device.read(ADDRESS)
    result = read(channel)
    entry = entry_of(channel)
    assert result.choices[0] == model.UNCORRECTABLE and result.poisoned and not result.corrected
    assert result.data == model.word_data(raw_word)
    assert entry.patches == [0] * 4 and entry.levels[0] == 2 and entry.queued
    assert not channel.is_recorded(ADDRESS)


# Pending patches made stale by a live update
def test_update_makes_the_pending_patch_of_its_word_stale():
    channel = new_channel()
    channel.device.flip(ADDRESS, 0)
    assert read(channel).choices[0] == model.AT_RAW
    assert entry_of(channel).patches[0] == COLUMN[0] and not channel.is_recorded(ADDRESS)
    channel.lookup_write(ADDRESS, DATA ^ 0xFF)
    assert channel.records == [] and entry_of(channel).patches[0] == 0
    channel.device.flip(ADDRESS, 1)
    channel.device.flip(ADDRESS, 2)
    result = read(channel)
    assert result.choices[0] == model.UNCORRECTABLE and result.poisoned and not result.corrected
    assert result.data & model.DATA_MASK == (DATA ^ 0xFF ^ 0b110) & model.DATA_MASK


def test_closed_record_is_settled_at_the_update():
    channel = new_channel()
    other = ADDRESS + model.SETS
    channel.lookup_write(other, DATA)
    place(channel, address=other, patches=[0, COLUMN[5], 0, 0], levels=[0, 1, 0, 0])
    place(channel, patches=[COLUMN[9], COLUMN[0], 0, 0], failed=[True, False, False, False], levels=[1, 1, 0, 0],
          queued=True, scrub_pass=1)
    channel.lookup_write(ADDRESS, DATA)
    entry = entry_of(channel)
    assert channel.records == [] and not any(channel.marked)
    assert entry.patches == [COLUMN[9], 0, 0, 0] and entry.failed == [True, False, False, False]
    assert entry.levels == [1, 1, 0, 0] and entry.queued and entry.scrub_pass == 1
    assert channel.log_trace == [] and not any(channel.counters.values())

    # Keep the pending patch of the other word in use
    channel.device.flip(other, 72 + 5)
    channel.device.flip(other, 72 + 6)
    result = read(channel, other)
    assert result.choices[1] == model.SECOND_UPSET and result.data == DATA

    # Poison the upsets at bits 1 and 2, which the stale patch at bit 0 would take for check bit 0
    channel.device.flip(ADDRESS, 72 + 1)
    channel.device.flip(ADDRESS, 72 + 2)
    result = read(channel)
    assert result.choices[:2] == [model.CLEAN, model.UNCORRECTABLE] and result.poisoned
    assert entry_of(channel).patches == [COLUMN[9], 0, 0, 0] and entry_of(channel).levels == [0, 2, 0, 0]


def test_repair_after_an_update_writes_the_double_upset_back_as_read():
    channel = new_channel()
    channel.device.flip(ADDRESS, 0)
    read(channel)
    channel.lookup_write(ADDRESS, DATA ^ 0xFF)
    channel.device.flip(ADDRESS, 1)
    channel.device.flip(ADDRESS, 2)
    raw_word = channel.device.read(ADDRESS)
    channel.control = 1
    channel.drain()
    stored = channel.device.read(ADDRESS)
    assert stored == raw_word and model.syndrome(model.split_word(stored)[0]) == 0x0B ^ 0x0D
    assert read(channel).poisoned


def test_patch_stored_after_an_update_corrects_a_second_upset():
    channel = new_channel()
    channel.device.flip(ADDRESS, 72 + 10)
    read(channel)
    channel.lookup_write(ADDRESS, DATA)
    channel.device.flip(ADDRESS, 72 + 20)
    result = read(channel)
    assert result.choices[1] == model.AT_RAW and entry_of(channel).patches[1] == COLUMN[20]
    assert not channel.is_recorded(ADDRESS)
    channel.device.flip(ADDRESS, 72 + 30)
    result = read(channel)
    assert result.choices[1] == model.SECOND_UPSET and result.data == DATA


def test_stale_patch_equal_to_the_raw_syndrome_is_kept_and_fails_at_verify():
    # A stuck bit found after the update: its verify read marks the patch failed and asks for no further repair
    channel = new_channel()
    other = ADDRESS + model.SETS
    channel.lookup_write(other, DATA)
    place(channel, patches=[0, 0, COLUMN[7], 0], levels=[0, 0, 1, 0], queued=True)
    place(channel, address=other, patches=[0, COLUMN[3], 0, 0], levels=[0, 1, 0, 0])
    channel.lookup_write(ADDRESS, DATA, outstanding=True)
    assert channel.records == [ADDRESS]
    channel.device.flip(ADDRESS, 2 * 72 + 7)
    result = read(channel, source=model.VERIFY)
    entry = entry_of(channel)
    assert result.choices[2] == model.BY_PATCH and result.failed_mask == 0b0100
    assert entry.failed[2] and not result.pushed

    # Leave the open record open and the other word's pending patch in place
    assert channel.records == [ADDRESS] and entry_of(channel, other).patches[1] == COLUMN[3]


def test_current_verify_read_of_a_stuck_bit_fails_the_patch_while_the_record_is_open():
    # The repair and verify reads follow the update, so they are decided as newer although the record stays open
    channel = new_channel()
    stick_wrong(channel, 72 + 40)
    read(channel)
    channel.lookup_write(ADDRESS, DATA, outstanding=True)
    assert channel.records == [ADDRESS]
    channel.control = 1
    assert repair_rounds(channel, 4) == 1 and not channel.queue
    entry = entry_of(channel)
    assert entry.patches[1] == COLUMN[40] and entry.failed == [False, True, False, False] and not entry.queued
    assert channel.counters["CNT_FAILED"] == 1 and channel.counters["CNT_REPAIRED"] == 0
    assert channel.records == [ADDRESS]


def test_current_verify_read_leaves_an_open_mark_open():
    channel = new_channel()
    stick_wrong(channel, 72 + 40)
    read(channel)
    for k in range(model.RECORDS):
        channel.lookup_write(0x40000 + k, DATA, outstanding=True)
    channel.lookup_write(ADDRESS, DATA, outstanding=True)
    assert ADDRESS not in channel.records and channel.is_open(ADDRESS)
    channel.control = 1
    assert repair_rounds(channel, 4) == 1 and not channel.queue
    assert entry_of(channel).failed[1] and channel.counters["CNT_FAILED"] == 1
    assert channel.marked[ADDRESS % model.SETS] and channel.is_open(ADDRESS)


def test_read_older_than_the_update_leaves_the_record_in_place():
    # Two reads taken before the update are outstanding at it
    channel = new_channel()
    channel.lookup_write(ADDRESS, DATA, outstanding=2)
    channel.device.flip(ADDRESS, 0)
    result = older_read(channel)
    assert result.choices[0] == model.AT_RAW and channel.records == [ADDRESS]

    # Decide the next read without the patch that the older read stored
    channel.device.flip(ADDRESS, 1)
    channel.device.flip(ADDRESS, 0)
    channel.device.flip(ADDRESS, 2)
    result = read(channel)
    assert result.choices[0] == model.UNCORRECTABLE and entry_of(channel).patches[0] == 0
    assert channel.records == [ADDRESS]

    # End the record at the return of the last read outstanding
    older_read(channel)
    assert channel.records == []


def test_older_read_decides_a_stale_patch_without_it():
    # A verify read older than the update sets no failed bit, even where the patch names the raw syndrome's bit
    # A second read of the bucket is still outstanding, so the record stays open after the verify read
    channel = new_channel()
    place(channel, patches=[COLUMN[4], 0, 0, 0], levels=[1, 0, 0, 0])
    channel.lookup_write(ADDRESS, DATA, outstanding=2)
    channel.device.flip(ADDRESS, 4)
    result = older_read(channel, source=model.VERIFY)
    entry = entry_of(channel)
    assert result.choices[0] == model.AT_RAW and result.failed_mask == 0
    assert entry.patches[0] == COLUMN[4] and not entry.failed[0] and result.pushed
    assert channel.records == [ADDRESS]


def test_read_older_than_the_update_keeps_the_record_of_the_update():
    channel = new_channel()
    other = ADDRESS + model.SETS
    channel.lookup_write(other, DATA)
    place(channel, address=other, patches=[COLUMN[5], 0, 0, 0], levels=[1, 0, 0, 0])
    channel.lookup_write(ADDRESS, DATA, outstanding=2)
    assert channel.records == [ADDRESS]
    result = older_read(channel)
    assert result.choices == [model.CLEAN] * 4 and channel.records == [ADDRESS]
    older_read(channel)
    assert channel.records == [] and entry_of(channel, other).patches[0] == COLUMN[5]


def test_return_of_a_recorded_word_ends_only_its_own_record():
    channel = new_channel()
    other = ADDRESS + model.SETS
    channel.lookup_write(other, DATA)
    channel.device.flip(other, 5)
    read(channel, other)
    channel.lookup_write(ADDRESS, DATA, outstanding=True)
    assert channel.records == [ADDRESS]
    assert older_read(channel).choices == [model.CLEAN] * 4
    assert channel.records == []
    assert read(channel, other).choices[0] == model.BY_PATCH
    assert entry_of(channel, other).patches[0] == COLUMN[5]


# Records and set marks
def test_update_of_another_word_leaves_the_pending_patch_in_use():
    channel = new_channel()
    other = ADDRESS + model.SETS
    channel.lookup_write(other, DATA)
    channel.device.flip(other, 72 + 5)
    assert read(channel, other).choices[1] == model.AT_RAW
    channel.lookup_write(ADDRESS, DATA ^ 0xFF, outstanding=True)
    assert channel.records == [ADDRESS] and not channel.is_recorded(other)
    channel.device.flip(other, 72 + 6)
    result = read(channel, other)
    assert result.choices[1] == model.SECOND_UPSET
    assert result.data == DATA and result.corrected and not result.poisoned
    assert entry_of(channel, other).patches[1] == COLUMN[5] and channel.records == [ADDRESS]


def test_update_of_the_word_makes_its_patch_stale_for_one_read():
    channel = new_channel()
    channel.device.flip(ADDRESS, 72 + 10)
    read(channel)
    channel.lookup_write(ADDRESS, DATA)
    assert channel.records == [] and entry_of(channel).patches[1] == 0 and entry_of(channel).levels[1] == 1

    # Poison the double upset that the stale patch would have miscorrected
    channel.device.flip(ADDRESS, 72 + 20)
    channel.device.flip(ADDRESS, 72 + 30)
    result = read(channel)
    assert result.choices[1] == model.UNCORRECTABLE and result.poisoned and not result.corrected
    assert entry_of(channel).patches[1] == 0 and channel.records == []

    # Apply a patch stored after the update
    channel.lookup_write(ADDRESS, DATA)
    assert channel.records == []
    channel.device.flip(ADDRESS, 72 + 40)
    assert read(channel).choices[1] == model.AT_RAW
    channel.device.flip(ADDRESS, 72 + 50)
    result = read(channel)
    assert result.choices[1] == model.SECOND_UPSET and result.data == DATA and not result.poisoned


def test_update_in_a_set_without_a_pending_patch_makes_no_record():
    channel = new_channel()
    place(channel, patches=[COLUMN[3], 0, 0, 0], failed=[True, False, False, False])
    channel.lookup_write(ADDRESS + model.SETS, DATA)
    channel.lookup_write(ADDRESS, DATA)
    assert channel.records == [] and not any(channel.marked)


def test_second_update_of_a_recorded_word_keeps_one_record():
    channel = new_channel()
    channel.device.flip(ADDRESS, 7)
    read(channel)
    channel.lookup_write(ADDRESS, DATA ^ 1, outstanding=True)
    channel.lookup_write(ADDRESS, DATA, outstanding=True)
    assert channel.records == [ADDRESS]
    older_read(channel)
    assert channel.records == []


def test_open_record_outlasts_the_pending_patches_of_its_set():
    channel = new_channel()
    other = ADDRESS + model.SETS
    channel.lookup_write(other, DATA)
    channel.device.flip(other, 3)
    read(channel, other)
    channel.lookup_write(ADDRESS, DATA, outstanding=True)
    assert channel.records == [ADDRESS]

    # Clear the only pending patch of the set with a clean read of the other word
    channel.device.flip(other, 3)
    assert read(channel, other).choices == [model.CLEAN] * 4
    assert channel.records == [ADDRESS]

    # End the record at the return of the read outstanding
    older_read(channel)
    assert channel.records == []

    # Check that a new patch of the word is in use
    channel.device.flip(ADDRESS, 2 * 72 + 11)
    read(channel)
    channel.device.flip(ADDRESS, 2 * 72 + 12)
    assert read(channel).choices[2] == model.SECOND_UPSET


def test_failed_patch_of_a_recorded_word_is_applied():
    channel = new_channel()
    place(channel, patches=[COLUMN[9], COLUMN[30], 0, 0], failed=[True, False, False, False], levels=[1, 1, 0, 0])
    channel.lookup_write(ADDRESS, DATA, outstanding=True)
    assert channel.records == [ADDRESS]
    channel.device.flip(ADDRESS, 9)
    channel.device.flip(ADDRESS, 10)
    result = read(channel)
    assert result.choices[:2] == [model.SECOND_UPSET, model.CLEAN] and result.data == DATA
    assert entry_of(channel).patches == [COLUMN[9], 0, 0, 0] and channel.records == [ADDRESS]


def test_ninth_recorded_word_marks_its_set():
    channel = new_channel()
    words = [0x23400 + k for k in range(model.RECORDS + 1)]
    neighbour = words[-1] + model.SETS
    for address in words + [neighbour]:
        channel.lookup_write(address, DATA)
    for address in words + [neighbour]:
        channel.device.flip(address, 72 + 10)
        assert read(channel, address).choices[1] == model.AT_RAW
    assert channel.records == [] and not any(channel.marked)

    # Update every word with a read of its bucket outstanding, the ninth finding all records in use
    stale_word = channel.device.read(words[-1])
    for address in words:
        channel.lookup_write(address, DATA, outstanding=True)
    assert channel.records == words[:-1]
    assert channel.marked[words[-1] % model.SETS] and channel.is_recorded(neighbour)

    # Every pending patch of the marked set is stale, so a double upset of a word never updated is poisoned
    channel.device.flip(neighbour, 72 + 20)
    result = read(channel, neighbour)
    assert result.choices[1] == model.UNCORRECTABLE and result.poisoned
    assert entry_of(channel, neighbour).patches[1] == 0
    assert channel.marked[words[-1] % model.SETS]

    # Close the mark at the return of the read outstanding, which stores its own bit again as a pending patch
    result = older_read(channel, words[-1], raw_word=stale_word)
    assert result.choices[1] == model.AT_RAW and entry_of(channel, words[-1]).patches[1] == COLUMN[10]
    assert channel.marked[words[-1] % model.SETS] and not channel.is_open(words[-1])

    # End the mark at the read after which no other word of the set holds a pending patch
    result = read(channel, words[-1])
    assert result.choices == [model.CLEAN] * 4
    assert not any(channel.marked) and channel.records == words[:-1]

    # Free a record for the next update
    assert older_read(channel, words[0]).choices == [model.CLEAN] * 4
    channel.lookup_write(words[-1], DATA, outstanding=True)
    assert channel.records == words[1:] and not any(channel.marked)


def test_mark_stays_while_another_word_of_the_set_holds_a_pending_patch():
    channel = new_channel()
    channel.records = [0x80000 + k for k in range(model.RECORDS)]
    other = ADDRESS + model.SETS
    channel.lookup_write(other, DATA)
    channel.device.flip(other, 72 + 40)
    read(channel, other)
    channel.lookup_write(ADDRESS, DATA)
    assert channel.marked[ADDRESS % model.SETS] and ADDRESS not in channel.records

    # Leave the mark, since the other word's patch is still pending
    assert read(channel).choices == [model.CLEAN] * 4
    assert channel.marked[ADDRESS % model.SETS]

    # End the mark at a read of the other word, which keeps its patch as equal to the raw syndrome
    result = read(channel, other)
    assert result.choices[1] == model.BY_PATCH and entry_of(channel, other).patches[1] == COLUMN[40]
    assert not channel.marked[ADDRESS % model.SETS]


# Reads taken before the last core reset
def test_read_taken_before_the_core_reset_is_decoded_without_pending_patches_and_stores_nothing():
    # The pending patch at bit 0 would take the upsets at bits 1 and 2 for check bit 0
    channel = new_channel()
    place(channel, patches=[COLUMN[0], COLUMN[30], 0, 0], failed=[False, True, False, False], levels=[1, 1, 0, 0])
    kept = entry_of(channel).copy()
    channel.device.flip(ADDRESS, 1)
    channel.device.flip(ADDRESS, 2)
    channel.device.flip(ADDRESS, 72 + 30)
    channel.device.flip(ADDRESS, 2 * 72 + 50)
    result = channel.handle_return(ADDRESS, channel.device.read(ADDRESS), model.LIVE, before_reset=True)
    assert result.choices == [model.UNCORRECTABLE, model.BY_PATCH, model.AT_RAW, model.CLEAN]
    assert result.poisoned and result.corrected and not result.pushed
    assert result.data >> 64 == DATA >> 64
    fields = model.unpack_log_entry(result.log_entry)
    assert (fields["kind"], fields["mask"]) == (model.KIND_UNCORRECTABLE, 0b0101)

    # Leave the shadow, the queue and the set as they were
    assert entry_of(channel) == kept and not channel.queue
    assert channel.records == [] and not any(channel.marked)
    assert channel.counters["CNT_CORRECTED"] == 1 and channel.counters["CNT_UNCORRECTABLE"] == 1


def test_read_taken_before_the_core_reset_is_not_counted():
    # The update sees only the read taken after the reset, whose return closes the record
    channel = new_channel()
    channel.device.flip(ADDRESS, 72 + 10)
    read(channel)
    channel.lookup_write(ADDRESS, DATA, outstanding=True)
    channel.handle_return(ADDRESS, channel.device.read(ADDRESS), model.LIVE, before_update=True, before_reset=True)
    assert channel.records == [ADDRESS]
    older_read(channel)
    assert channel.records == []


def test_repair_read_taken_before_the_core_reset_is_dropped():
    channel = new_channel()
    channel.device.flip(ADDRESS, 72 + 10)
    read(channel)
    kept = entry_of(channel).copy()
    for source in (model.REPAIR, model.VERIFY):
        assert channel.handle_return(ADDRESS, channel.device.read(ADDRESS), source, before_reset=True) is None
    assert channel.counters["CNT_RETURN_DROP"] == 2 and entry_of(channel) == kept
