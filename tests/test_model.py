# =============================================================================
# test_model.py  Tests of the transaction-level reference model
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import hpe_model as hpe  # noqa: E402

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

HOST_BASE = 0x00040
FRAME_BASE = 0x00123
WRITE = 8
READ = 0


def host_address(subpage, line=0, offset=0):
    return (HOST_BASE << 21) | (subpage << 12) | (line << 6) | offset


def scattered_page(subpage):
    return 0x0200000 + 7 * subpage


def frame_page(subpage):
    return FRAME_BASE * hpe.SUBPAGES + subpage


def line_data(page, line):
    return (page << 8) | line | 1 << 60


def load_context(engine, valid, mode=hpe.MODE_COLLAPSE, zero=(), fill=True):
    """Context 0 with the given subpages valid and their old pages filled."""
    assert engine.write(hpe.context_register(0, hpe.OFFSET_MODE), mode) == hpe.OKAY
    assert engine.write(hpe.context_register(0, hpe.OFFSET_HOST_BASE), HOST_BASE) == hpe.OKAY
    assert engine.write(hpe.context_register(0, hpe.OFFSET_FRAME_BASE), FRAME_BASE) == hpe.OKAY
    for subpage in range(hpe.SUBPAGES):
        entry = scattered_page(subpage)
        if subpage in valid:
            entry |= hpe.GATHER_VALID
        if subpage in zero:
            entry |= hpe.GATHER_ZERO
        assert engine.write(hpe.gather_address(0, subpage), entry) == hpe.OKAY

    for subpage in valid:
        if mode == hpe.MODE_COLLAPSE:
            old_page = scattered_page(subpage)
        else:
            old_page = frame_page(subpage)
        for line in range(hpe.LINES):
            value = 0 if subpage in zero or not fill else line_data(old_page, line)
            engine.memory[(old_page << 6) | line] = value


def command(engine, code):
    return engine.write(hpe.context_register(0, hpe.OFFSET_CMD), code)


def status(engine):
    response, value = engine.read(hpe.context_register(0, hpe.OFFSET_STATUS))
    assert response == hpe.OKAY
    return value & 7, (value >> 8) & 1, (value >> 16) & 0x3FF


def code(engine, subpage):
    response, word = engine.read(hpe.tracker_address(0, subpage // 16))
    assert response == hpe.OKAY
    return (word >> (2 * (subpage % 16))) & 3


def jobs_of(engine, page):
    return [job for job in engine.job_log if job.source >> 2 == page]


# -----------------------------------------------------------------------------
# Reset values
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("revision", ["base", "final"])
def test_reset_values(revision):
    engine = hpe.Engine(revision)
    for address in (hpe.ADDR_CTRL, hpe.ADDR_IRQ_STATUS, hpe.ADDR_IRQ_ENABLE, hpe.ADDR_ACTIVE):
        assert engine.read(address) == (hpe.OKAY, 0)
    for context in range(hpe.CONTEXTS):
        for offset in (hpe.OFFSET_CMD, hpe.OFFSET_MODE, hpe.OFFSET_HOST_BASE,
                       hpe.OFFSET_FRAME_BASE, hpe.OFFSET_STATUS):
            assert engine.read(hpe.context_register(context, offset)) == (hpe.OKAY, 0)
    assert engine.read(hpe.tracker_address(0, 0)) == (hpe.OKAY, None)
    assert engine.read(hpe.gather_address(0, 0)) == (hpe.OKAY, None)
    assert not engine.irq()


def test_core_reset_returns_contexts_to_idle():
    engine = hpe.Engine("final")
    load_context(engine, valid={0, 1})
    engine.write(hpe.ADDR_CTRL, 1)
    engine.write(hpe.ADDR_IRQ_ENABLE, 1)
    command(engine, hpe.CMD_START)
    engine.run()
    assert engine.irq()
    engine.core_reset()
    assert engine.read(hpe.ADDR_ACTIVE) == (hpe.OKAY, 0)
    assert engine.read(hpe.ADDR_IRQ_STATUS) == (hpe.OKAY, 0)
    assert engine.read(hpe.ADDR_CTRL) == (hpe.OKAY, 0)
    assert engine.read(hpe.gather_address(0, 0)) == (hpe.OKAY, None)
    assert not engine.irq()


# -----------------------------------------------------------------------------
# Register legality
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("address", [0x0010, 0x00FC, 0x0114, 0x0118, 0x011C,
                                     0x0200, 0x0FFC, 0x5400, 0xFFFC])
def test_unlisted_address_is_error(address):
    engine = hpe.Engine("final")
    assert engine.read(address) == (hpe.ERROR, None)
    assert engine.write(address, 1) == hpe.ERROR


def test_unaligned_and_narrow_accesses_are_error():
    engine = hpe.Engine("final")
    assert engine.read(hpe.ADDR_IRQ_ENABLE + 1) == (hpe.ERROR, None)
    assert engine.write(hpe.ADDR_IRQ_ENABLE + 2, 1) == hpe.ERROR
    assert engine.read(hpe.ADDR_IRQ_ENABLE, size=1) == (hpe.ERROR, None)
    assert engine.write(hpe.ADDR_IRQ_ENABLE, 1, size=0) == hpe.ERROR
    assert engine.read(hpe.ADDR_IRQ_ENABLE) == (hpe.OKAY, 0)


def test_read_only_registers_reject_writes():
    engine = hpe.Engine("final")
    assert engine.write(hpe.ADDR_ACTIVE, 1) == hpe.ERROR
    assert engine.write(hpe.context_register(0, hpe.OFFSET_STATUS), 1) == hpe.ERROR
    assert engine.write(hpe.tracker_address(0, 0), 0) == hpe.ERROR


def test_tables_and_context_registers_locked_while_not_idle():
    engine = hpe.Engine("base")
    load_context(engine, valid={0, 1, 2})
    command(engine, hpe.CMD_START)
    assert engine.read(hpe.gather_address(0, 0)) == (hpe.ERROR, None)
    assert engine.write(hpe.gather_address(0, 0), 0) == hpe.ERROR
    for offset in (hpe.OFFSET_MODE, hpe.OFFSET_HOST_BASE, hpe.OFFSET_FRAME_BASE):
        assert engine.write(hpe.context_register(0, offset), 5) == hpe.ERROR
    assert engine.read(hpe.context_register(0, hpe.OFFSET_HOST_BASE)) == (hpe.OKAY, HOST_BASE)
    assert engine.read(hpe.tracker_address(0, 0))[0] == hpe.OKAY
    assert engine.write(hpe.gather_address(1, 0), 0x1234) == hpe.OKAY


@pytest.mark.parametrize("state, commands", [
    (hpe.STATE_IDLE, [0, hpe.CMD_STOP, hpe.CMD_RELEASE]),
    (hpe.STATE_ACTIVE, [0, hpe.CMD_START, hpe.CMD_RELEASE]),
    (hpe.STATE_STOPPING, [0, hpe.CMD_START, hpe.CMD_STOP, hpe.CMD_RELEASE]),
    (hpe.STATE_STOPPED, [0, hpe.CMD_STOP]),
    (hpe.STATE_DONE, [0, hpe.CMD_STOP]),
])
def test_illegal_commands_are_error(state, commands):
    engine = hpe.Engine("base")
    load_context(engine, valid=set(range(12)))
    if state != hpe.STATE_IDLE:
        command(engine, hpe.CMD_START)
    if state == hpe.STATE_STOPPING:
        engine.step()
        command(engine, hpe.CMD_STOP)
    if state == hpe.STATE_STOPPED:
        command(engine, hpe.CMD_STOP)
    if state == hpe.STATE_DONE:
        engine.run()
    assert status(engine)[0] == state

    tracker = engine.contexts[0].tracker[:]
    for code_value in commands:
        assert command(engine, code_value) == hpe.ERROR
        assert status(engine)[0] == state
        assert engine.contexts[0].tracker == tracker


def test_registers_hold_written_bits():
    engine = hpe.Engine("base")
    assert engine.write(hpe.ADDR_IRQ_ENABLE, 0xFFFFFFFF) == hpe.OKAY
    assert engine.read(hpe.ADDR_IRQ_ENABLE) == (hpe.OKAY, 0xFF)
    assert engine.write(hpe.context_register(3, hpe.OFFSET_HOST_BASE), 0xFFFFFFFF) == hpe.OKAY
    assert engine.read(hpe.context_register(3, hpe.OFFSET_HOST_BASE)) == (hpe.OKAY, 0x7FFFF)
    assert engine.write(hpe.context_register(3, hpe.OFFSET_CMD), 0) == hpe.ERROR
    assert engine.read(hpe.context_register(3, hpe.OFFSET_CMD)) == (hpe.OKAY, 0)
    assert engine.write(hpe.gather_address(2, 511), 0xF1234567) == hpe.OKAY
    assert engine.read(hpe.gather_address(2, 511)) == (hpe.OKAY, 0xF1234567)


def test_ctrl_by_revision():
    base = hpe.Engine("base")
    assert base.write(hpe.ADDR_CTRL, 1) == hpe.OKAY
    assert base.read(hpe.ADDR_CTRL) == (hpe.OKAY, 0)
    final = hpe.Engine("final")
    assert final.write(hpe.ADDR_CTRL, 0xFFFFFFFF) == hpe.OKAY
    assert final.read(hpe.ADDR_CTRL) == (hpe.OKAY, 1)


def test_irq_status_write_one_to_clear():
    engine = hpe.Engine("base")
    load_context(engine, valid={5})
    engine.write(hpe.ADDR_IRQ_ENABLE, 1)
    command(engine, hpe.CMD_START)
    engine.run()
    assert engine.read(hpe.ADDR_IRQ_STATUS) == (hpe.OKAY, 1)
    assert engine.irq()
    engine.write(hpe.ADDR_IRQ_STATUS, 2)
    assert engine.irq()
    engine.write(hpe.ADDR_IRQ_STATUS, 1)
    assert not engine.irq()


# -----------------------------------------------------------------------------
# Collapse and split
# -----------------------------------------------------------------------------

def test_small_collapse():
    engine = hpe.Engine("base")
    valid = {0, 1, 7, 511}
    load_context(engine, valid=valid)
    assert command(engine, hpe.CMD_START) == hpe.OKAY
    assert engine.read(hpe.ADDR_ACTIVE) == (hpe.OKAY, 1)
    engine.run()

    assert status(engine) == (hpe.STATE_DONE, 0, len(valid))
    assert engine.read(hpe.ADDR_IRQ_STATUS) == (hpe.OKAY, 1)
    for subpage in range(hpe.SUBPAGES):
        expected = hpe.CODE_NEW if subpage in valid else hpe.CODE_OLD
        assert code(engine, subpage) == expected

    for subpage in valid:
        for line in (0, 17, 63):
            address = host_address(subpage, line, 8)
            assert engine.steer(address) == (frame_page(subpage) << 12) | (line << 6) | 8
            assert engine.host_view(address) == line_data(scattered_page(subpage), line)
    assert engine.steer(host_address(2, 3)) == host_address(2, 3)


def test_collapse_stripes_over_four_movers():
    engine = hpe.Engine("base")
    load_context(engine, valid={3})
    command(engine, hpe.CMD_START)
    engine.run()
    jobs = jobs_of(engine, scattered_page(3))
    assert [job.mover for job in jobs] == [0, 1, 2, 3]
    for job in jobs:
        assert job.mask == 0xFFFF
        assert not job.zero
        assert job.source == (scattered_page(3) << 2) | job.mover
        assert job.destination == (frame_page(3) << 2) | job.mover


def test_small_split():
    engine = hpe.Engine("base")
    valid = {4, 5, 6}
    load_context(engine, valid=valid, mode=hpe.MODE_SPLIT)
    command(engine, hpe.CMD_START)
    assert engine.steer(host_address(4, 1)) == (frame_page(4) << 12) | (1 << 6)
    engine.run()

    assert status(engine) == (hpe.STATE_DONE, 0, 3)
    for subpage in valid:
        assert code(engine, subpage) == hpe.CODE_NEW
        assert engine.steer(host_address(subpage, 9)) == (scattered_page(subpage) << 12) | (9 << 6)
        assert engine.host_view(host_address(subpage, 9)) == line_data(frame_page(subpage), 9)


def test_passthrough_outside_context_and_after_release():
    engine = hpe.Engine("base")
    load_context(engine, valid={0})
    address = host_address(0, 2)
    assert engine.steer(address) == address
    command(engine, hpe.CMD_START)
    engine.run()
    assert engine.steer(address) != address
    other = ((HOST_BASE + 1) << 21) | 0x40
    assert engine.steer(other) == other
    assert command(engine, hpe.CMD_RELEASE) == hpe.OKAY
    assert engine.steer(address) == address


# -----------------------------------------------------------------------------
# Host writes during a copy
# -----------------------------------------------------------------------------

def test_write_to_in_flight_subpage_is_recopied():
    engine = hpe.Engine("base")
    load_context(engine, valid={0})
    command(engine, hpe.CMD_START)
    engine.step()
    assert engine.host_request(host_address(0, 20), WRITE, data=0xAB) == (scattered_page(0) << 12) | (20 << 6)
    engine.step()
    recopy = jobs_of(engine, scattered_page(0))[-1]
    assert recopy.mover == 1 and recopy.mask == 1 << 4
    engine.run()
    assert code(engine, 0) == hpe.CODE_NEW
    assert engine.host_view(host_address(0, 20)) == 0xAB


def test_resume_after_stop_keeps_host_writes():
    engine = hpe.Engine("base")
    valid = set(range(12))
    load_context(engine, valid=valid)
    command(engine, hpe.CMD_START)
    engine.step()
    assert command(engine, hpe.CMD_STOP) == hpe.OKAY
    assert status(engine)[0] == hpe.STATE_STOPPING

    engine.host_request(host_address(2, 5), WRITE, data=0x1111)
    engine.host_request(host_address(10, 6), WRITE, data=0x2222)
    engine.run()
    assert status(engine) == (hpe.STATE_STOPPED, 0, 8)
    assert code(engine, 10) == hpe.CODE_OLD

    engine.host_request(host_address(3, 7), WRITE, data=0x3333)
    jobs_before = len(engine.job_log)
    assert command(engine, hpe.CMD_START) == hpe.OKAY
    engine.run()
    assert status(engine) == (hpe.STATE_DONE, 0, 12)

    resumed_sources = {job.source >> 2 for job in engine.job_log[jobs_before:]}
    assert resumed_sources == {scattered_page(subpage) for subpage in range(8, 12)}
    assert engine.host_view(host_address(2, 5)) == 0x1111
    assert engine.host_view(host_address(10, 6)) == 0x2222
    assert engine.host_view(host_address(3, 7)) == 0x3333
    assert engine.host_view(host_address(11, 7)) == line_data(scattered_page(11), 7)


# -----------------------------------------------------------------------------
# Errors
# -----------------------------------------------------------------------------

def test_error_commit_steers_to_old_page_and_resume_recopies():
    engine = hpe.Engine("base")
    load_context(engine, valid={0, 1, 2, 3})
    engine.error_lines.add((scattered_page(2) << 6) | 40)
    command(engine, hpe.CMD_START)
    engine.run()

    assert status(engine) == (hpe.STATE_DONE, 1, 3)
    assert code(engine, 2) == hpe.CODE_ERROR
    address = host_address(2, 40, 4)
    assert engine.steer(address) == (scattered_page(2) << 12) | (40 << 6) | 4
    engine.host_request(host_address(2, 41), WRITE, data=0x77)

    engine.error_lines.clear()
    command(engine, hpe.CMD_START)
    engine.run()
    assert status(engine) == (hpe.STATE_DONE, 1, 4)
    assert code(engine, 2) == hpe.CODE_NEW
    assert engine.host_view(host_address(2, 41)) == 0x77


def test_write_response_error_commits_error():
    engine = hpe.Engine("base")
    load_context(engine, valid={1})
    engine.error_lines.add((frame_page(1) << 6) | 63)
    command(engine, hpe.CMD_START)
    engine.run()
    assert code(engine, 1) == hpe.CODE_ERROR
    assert engine.steer(host_address(1)) == scattered_page(1) << 12


# -----------------------------------------------------------------------------
# Zero-subpage handling
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("revision, zero_enable", [("base", 1), ("final", 0)])
def test_zero_flag_ignored_without_enable(revision, zero_enable):
    engine = hpe.Engine(revision)
    engine.write(hpe.ADDR_CTRL, zero_enable)
    load_context(engine, valid={0, 1}, zero={1})
    command(engine, hpe.CMD_START)
    engine.host_request(host_address(1, 3), WRITE, data=0x55)
    assert code(engine, 1) == hpe.CODE_OLD
    engine.run()
    assert all(not job.zero for job in engine.job_log)
    assert code(engine, 1) == hpe.CODE_NEW
    assert engine.host_view(host_address(1, 3)) == 0x55


def test_zero_collapse_writes_zero_without_reads():
    engine = hpe.Engine("final")
    engine.write(hpe.ADDR_CTRL, 1)
    load_context(engine, valid={0, 1}, zero={1})
    command(engine, hpe.CMD_START)
    engine.run()
    zero_jobs = jobs_of(engine, scattered_page(1))
    assert len(zero_jobs) == 4 and all(job.zero for job in zero_jobs)
    assert not any(job.zero for job in jobs_of(engine, scattered_page(0)))
    assert code(engine, 1) == hpe.CODE_NEW
    assert engine.host_view(host_address(1, 30)) == 0


def test_zero_collapse_written_before_allocation():
    engine = hpe.Engine("final")
    engine.write(hpe.ADDR_CTRL, 1)
    load_context(engine, valid={0, 1}, zero={1})
    command(engine, hpe.CMD_START)
    engine.host_request(host_address(1, 3), WRITE, data=0x99)
    assert code(engine, 1) == hpe.CODE_SPARE
    assert engine.steer(host_address(1, 3)) == (scattered_page(1) << 12) | (3 << 6)
    engine.run()
    assert not any(job.zero for job in jobs_of(engine, scattered_page(1)))
    assert code(engine, 1) == hpe.CODE_NEW
    assert engine.host_view(host_address(1, 3)) == 0x99


def test_zero_collapse_written_during_zero_job():
    engine = hpe.Engine("final")
    engine.write(hpe.ADDR_CTRL, 1)
    load_context(engine, valid={1}, zero={1})
    command(engine, hpe.CMD_START)
    engine.step()
    assert all(job.zero for job in jobs_of(engine, scattered_page(1)))
    engine.host_request(host_address(1, 50), WRITE, data=0x42)
    engine.run()
    recopy = jobs_of(engine, scattered_page(1))[-1]
    assert not recopy.zero and recopy.mover == 3 and recopy.mask == 1 << 2
    assert code(engine, 1) == hpe.CODE_NEW
    assert engine.host_view(host_address(1, 50)) == 0x42


@pytest.mark.parametrize("zero_enable, expected", [(0, hpe.CODE_NEW), (1, hpe.CODE_SPARE)])
def test_zero_split(zero_enable, expected):
    engine = hpe.Engine("final")
    engine.write(hpe.ADDR_CTRL, zero_enable)
    load_context(engine, valid={6, 7}, mode=hpe.MODE_SPLIT, zero={6})
    command(engine, hpe.CMD_START)
    engine.run()
    assert code(engine, 6) == expected
    assert code(engine, 7) == hpe.CODE_NEW
    assert engine.steer(host_address(6, 1)) == (scattered_page(6) << 12) | (1 << 6)

    engine.host_request(host_address(6, 1), WRITE, data=0x5A)
    assert code(engine, 6) == hpe.CODE_NEW
    assert engine.host_view(host_address(6, 1)) == 0x5A
    assert engine.host_view(host_address(6, 2)) == 0


def test_host_reads_mark_nothing():
    engine = hpe.Engine("final")
    engine.write(hpe.ADDR_CTRL, 1)
    load_context(engine, valid={1}, zero={1})
    command(engine, hpe.CMD_START)
    engine.host_request(host_address(1, 3), READ)
    assert code(engine, 1) == hpe.CODE_OLD
    engine.step()
    engine.host_request(host_address(1, 3), READ)
    engine.run()
    assert len(jobs_of(engine, scattered_page(1))) == 4
