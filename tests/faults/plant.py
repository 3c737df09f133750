# Helpers of the deliberate test bugs

import os
import re
import sys


def say(text):
    print(f"fault: {text}", flush=True)


def rewrite(path, change):
    """Write a changed copy of a file under its name.

    The new file replaces the old one instead of writing into it, because
    the build folder of a fault copy may share its files with the real one.
    """
    with open(path) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        sys.exit(f"fault: {path} did not change")
    temporary = path + ".fault"
    with open(temporary, "w") as handle:
        handle.write(changed)
    os.replace(temporary, path)
    say(f"planted in {path}")


def substitute(path, pattern, replacement, count=1, flags=re.M):
    """Replace the first count matches of a pattern, and fail on fewer."""
    def change(text):
        result, found = re.subn(pattern, replacement, text, count=count, flags=flags)
        if found < count:
            sys.exit(f"fault: {path}: {found} matches of {pattern}, not {count}")
        return result
    rewrite(path, change)


def set_setting(path, name, value):
    """Give a layout setting another value."""
    substitute(path, rf"^set {name} .*$", f"set {name} {value}")
