import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import link  # noqa: E402


def read_segments(path):
    segments = {}
    for line in Path(path).read_text().split("\n"):
        if not line.strip():
            continue
        fields = line.split()
        number, identity, result, error, count = (int(fields[0]), int(fields[1], 16), int(fields[2]),
                                                  int(fields[3]), int(fields[4]))
        tokens = [int(t, 16) for t in fields[5:5 + count]]
        segments[number] = (link.Segment.from_entry(identity), tokens, result, error)
    return segments


def expected_frame(segments, frame):
    """The model's frame of the same segment, kind and index, or None."""
    segment, tokens, result, error = segments[frame.segment.index]
    if frame.kind == link.KIND_ABORT:
        return link.Frame(link.KIND_ABORT, frame.seq, frame.index, segment, [], link.RESULT_ABORTED, 0)
    frames = link.segment_frames(segment, tokens, result, error)
    if frame.index >= len(frames):
        return None
    model = frames[frame.index]
    model.seq = frame.seq
    return model


def check_link(segments, path):
    """Link frames as the receiver stored them, with a line "epoch" at each new epoch."""
    receiver = link.Segments()
    compared = problems = 0
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        if not line.strip():
            continue
        if line.strip() == "epoch":
            receiver.new_epoch()
            continue
        words = [int(w, 16) for w in line.split()]
        try:
            frame = link.Frame.parse(words)
            if frame.kind == link.KIND_RESET:
                model = link.reset_frame(frame.seq)
            else:
                model = expected_frame(segments, frame)
            if model is None or model.words() != words:
                raise link.LinkError("differs from the model")
            receiver.frame(frame)
        except (link.LinkError, KeyError) as error:
            print("line %d: %s" % (number, error))
            problems += 1
            continue
        compared += 1
    for ended in receiver.ended:
        segment, tokens, result, error = segments[ended.segment.index]
        if ended.cause == "last" and (ended.tokens != tokens or ended.result != result or ended.error != error):
            print("segment %d: tokens or result differ from the model" % ended.segment.index)
            problems += 1
    for segment in receiver.open_segments():
        print("segment %d: still open at the end" % segment.index)
        problems += 1
    causes = {}
    for ended in receiver.ended:
        causes[ended.cause] = causes.get(ended.cause, 0) + 1
    print("%d frames compared with the model, %d problems; %d reset frames; segments ended: %s; %d open"
          % (compared, problems, receiver.reset_frames,
             ", ".join("%s %d" % item for item in sorted(causes.items())), len(receiver.open_segments())))
    return 1 if problems or compared == 0 else 0


def check_entries(segments, path):
    """Frames as read from the frame FIFOs, one line each: FIFO, head entry, tokens entries."""
    compared = problems = 0
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        if not line.strip():
            continue
        entries = [int(w, 16) for w in line.split()[1:]]
        try:
            frame, used = link.fifo_frame(entries)
            if used != len(entries):
                raise link.LinkError("%d entries, the head gives %d" % (len(entries), used))
            model = expected_frame(segments, frame)
            if model is None or link.frame_entries(model) != entries:
                raise link.LinkError("differs from the model")
        except (link.LinkError, KeyError) as error:
            print("line %d: %s" % (number, error))
            problems += 1
            continue
        compared += 1
    print("%d FIFO frames compared with the model, %d problems" % (compared, problems))
    return 1 if problems or compared == 0 else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("segments")
    parser.add_argument("frames")
    parser.add_argument("--entries", action="store_true", help="frames are frame FIFO entries")
    args = parser.parse_args()
    segments = read_segments(args.segments)
    if args.entries:
        return check_entries(segments, args.frames)
    return check_link(segments, args.frames)


if __name__ == "__main__":
    sys.exit(main())
