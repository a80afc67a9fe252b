# ----------------------------------------------------------------------------
# __init__.py : bit-exact reference model of Conger-MPE
# ----------------------------------------------------------------------------

from .registers import Settings
from .stream import SlotResult, StreamResult, frame_slots, run_stream
from .slot import process_slot, trace_slot

__all__ = [
    "Settings",
    "SlotResult",
    "StreamResult",
    "frame_slots",
    "run_stream",
    "process_slot",
    "trace_slot",
]
