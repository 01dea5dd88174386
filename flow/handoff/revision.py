import subprocess


def commit():
    """The checkout's commit, marked dirty when the work tree has changes."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")
