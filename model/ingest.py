# ---------------------------------------------------------------------------
# ingest.py : beat alignment and per-channel frame context
# ---------------------------------------------------------------------------

import collections

import codes
import scrambler

BEATS = codes.COLUMNS
CHANNELS = 4
RATE_RESERVED = 3
RATE_FOR_4QAM_NR = 2

Beat = collections.namedtuple("Beat", "llrs channel rate qam frame_start")

# One codeword that reached the decoder
Descriptor = collections.namedtuple("Descriptor", "channel rate qam index_in_group first_beat columns")

# Ingest outcome of one codeword or event, for the log
Event = collections.namedtuple("Event", "beat channel action detail")

LOADED = "loaded"
DISCARDED = "discarded"
DROPPED = "dropped"
HUNTED = "hunted"


def reserved(rate, qam):
    if rate == RATE_RESERVED or qam not in scrambler.GROUP_SIZE:
        return True
    return qam == scrambler.QAM_4_NR and rate != RATE_FOR_4QAM_NR


class Ingest:
    def __init__(self, enables=0xF):
        self.enables = enables
        self.reset()

    def reset(self):
        self.hunting = True
        self.errors = 0
        self.pos_valid = [False] * CHANNELS
        self.stored_qam = [0] * CHANNELS
        self.index_in_group = [0] * CHANNELS
        self.current = None
        self.hunted_from = None
        self.events = []

    def _lose_count(self):
        self.pos_valid = [False] * CHANNELS

    # -----------------------------------------------------------------------
    # Beat 0
    # -----------------------------------------------------------------------
    def _start(self, number, beat):
        channel = beat.channel
        action = LOADED
        detail = ""
        if not (self.enables >> channel) & 1:
            self.pos_valid[channel] = False
            action, detail = DISCARDED, "channel disabled"
        elif reserved(beat.rate, beat.qam):
            self.pos_valid[channel] = False
            self.errors += 1
            action, detail = DISCARDED, "reserved rate %d qam %d, ingest error" % (beat.rate, beat.qam)
        elif beat.frame_start:
            self.pos_valid[channel] = True
            self.stored_qam[channel] = beat.qam
            self.index_in_group[channel] = 0
        elif not self.pos_valid[channel]:
            action, detail = DISCARDED, "position unknown"
        else:
            index = (self.index_in_group[channel] + 1) % scrambler.GROUP_SIZE[self.stored_qam[channel]]
            self.index_in_group[channel] = index
            if index == 0 or beat.qam != self.stored_qam[channel]:
                self.pos_valid[channel] = False
                self.errors += 1
                reason = "frame start due" if index == 0 else "qam changed"
                action, detail = DISCARDED, reason + ", ingest error"
        self.current = {
            "first_beat": number,
            "channel": channel,
            "rate": beat.rate,
            "qam": beat.qam,
            "index": self.index_in_group[channel],
            "load": action == LOADED,
            "columns": [beat.llrs],
            "action": action,
            "detail": detail,
        }

    def _finish(self):
        current = self.current
        self.current = None
        self.events.append(Event(current["first_beat"], current["channel"], current["action"],
                                 current["detail"] or "index %d in group" % current["index"]))
        if not current["load"]:
            return None
        return Descriptor(current["channel"], current["rate"], current["qam"], current["index"],
                          current["first_beat"], current["columns"])

    # -----------------------------------------------------------------------
    # Every accepted beat
    # -----------------------------------------------------------------------
    def accept(self, number, beat):
        """Takes one beat and returns a Descriptor when a loaded codeword is complete."""
        if self.current is not None:
            if beat.channel != self.current["channel"] or beat.frame_start:
                self.errors += 1
                self._lose_count()
                reason = "frame start" if beat.frame_start else "channel %d" % beat.channel
                self.events.append(Event(self.current["first_beat"], self.current["channel"], DROPPED,
                                         "%s at beat %d after %d beats, ingest error"
                                         % (reason, number, len(self.current["columns"]))))
                self.current = None
                if not beat.frame_start:
                    self.hunting = True
                    self.hunted_from = number
                    return None
            else:
                self.current["columns"].append(beat.llrs)
                if len(self.current["columns"]) == BEATS:
                    return self._finish()
                return None

        if self.hunting:
            if not beat.frame_start:
                if self.hunted_from is None:
                    self.hunted_from = number
                return None
            if self.hunted_from is not None:
                self.events.append(Event(self.hunted_from, None, HUNTED,
                                         "%d beats discarded" % (number - self.hunted_from)))
            self.hunting = False
            self.hunted_from = None

        self._start(number, beat)
        return None
