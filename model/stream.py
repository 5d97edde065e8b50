"""Core stream tokens shared by the unit models."""

from dataclasses import dataclass, field, replace

KIND_HEADER = 0
KIND_DATA = 1
KIND_PILOT = 2


@dataclass(frozen=True)
class FrameTag:
    modcod: int
    short_frame: bool
    pilots: bool
    dummy: bool = False
    eq_mu: int = 0
    eq_freeze: bool = False
    loop_kp: int = 0
    loop_ki: int = 0


@dataclass
class Sym:
    i: int
    q: int
    kind: int
    first: bool = False
    last: bool = False
    scr: int = 0
    hbit: int = 0
    phase: int = 0
    tag: FrameTag | None = None

    def copy(self, **changes):
        return replace(self, **changes)


@dataclass
class Abort:
    """Marks that the frame in flight is cut; every unit reloads its loop states."""
    reason: str = field(default="input")
