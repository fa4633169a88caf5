# ------------------------------------------------------------------
# protocol.py  JSON-line request loop shared by both workers
# ------------------------------------------------------------------

import json
import math
import os
import re
import resource
import sys
import time
import traceback

PROTOCOL_VERSION = 1
ROLES = ("scenario", "layout")
ERROR_CODES = ("bad_request", "bad_input", "not_found", "state", "tool", "internal")
ROLE_VARIABLE = "TREGARON_WORKER"
LOG_VARIABLE = "TREGARON_LOG"


class WorkerError(Exception):
    """A request that fails with one of the protocol's error codes."""

    def __init__(self, code, message, detail=None):
        if code not in ERROR_CODES:
            raise ValueError(f"unknown error code {code}")
        super().__init__(message)
        self.code = code
        self.message = message
        self.detail = detail

    def as_reply(self):
        return {"code": self.code, "message": self.message, "detail": self.detail}


# ------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------

_TYPES = {
    "string": (str,),
    "integer": (int,),
    "number": (int, float),
    "boolean": (bool,),
    "list": (list,),
    "object": (dict,),
}


def argument(args, name, kind, default=None, required=True):
    """One argument of a request, checked against its type."""
    if name not in args:
        if required:
            raise WorkerError("bad_request", f"missing argument {name}")
        return default
    value = args[name]
    types = _TYPES[kind]
    if isinstance(value, bool) and kind in ("integer", "number"):
        raise WorkerError("bad_request", f"argument {name} must be {kind}")
    if not isinstance(value, types):
        raise WorkerError("bad_request", f"argument {name} must be {kind}")
    return value


def string_list(args, name, required=True, default=None):
    value = argument(args, name, "list", default=default, required=required)
    if value is None:
        return value
    if not all(isinstance(item, str) for item in value):
        raise WorkerError("bad_request", f"argument {name} must be a list of strings")
    return value


def names_or_all(args, name):
    """A list of names, or the word all (returned as None)."""
    if name not in args:
        raise WorkerError("bad_request", f"missing argument {name}")
    value = args[name]
    if value == "all":
        return None
    return string_list(args, name)


# ------------------------------------------------------------------
# Replies
# ------------------------------------------------------------------

def peak_rss_gb():
    # ru_maxrss is in KiB on Linux.
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / (1024.0 * 1024.0)


def finite(value):
    """The value with every NaN or infinite float replaced by None, since JSON has neither."""
    if isinstance(value, float):
        return value if math.isfinite(value) else None
    if isinstance(value, dict):
        return {key: finite(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [finite(item) for item in value]
    return value


def encode(message):
    return json.dumps(finite(message), separators=(",", ":"), ensure_ascii=False, allow_nan=False)


# ------------------------------------------------------------------
# Tcl
# ------------------------------------------------------------------

_TCL_SAFE = re.compile(r"[A-Za-z0-9_./+,:=@%~-]+")


def tcl_word(text):
    """One Tcl word that stands for the text exactly."""
    text = str(text)
    if _TCL_SAFE.fullmatch(text):
        return text
    if not text:
        return "{}"
    return "".join("\\" + char if char in '\\{}[]$" ;' else char for char in text).replace("\n", "\\n").replace(
        "\t", "\\t")


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


class Tcl:
    """Runs Tcl in OpenROAD's interpreter and turns its errors into protocol errors."""

    def __init__(self, design, log_path=None):
        self.design = design
        self.log_path = log_path

    def log_mark(self):
        try:
            return os.path.getsize(self.log_path) if self.log_path else 0
        except OSError:
            return 0

    def log_since(self, mark):
        if not self.log_path:
            return []
        sys.stdout.flush()
        try:
            with open(self.log_path, "rb") as stream:
                stream.seek(mark)
                return stream.read().decode("utf-8", errors="replace").splitlines()
        except OSError:
            return []

    def attempt(self, script):
        """Runs a script; returns its catch code and result."""
        code = self.design.evalTclString(f"catch {{{script}}} ::tregaron_result")
        return int(code or 0), self.design.evalTclString("set ::tregaron_result")

    def error(self, result, mark):
        """The message of a failed command, with the logged line of an OpenROAD message id."""
        detail = {"result": result}
        if re.fullmatch(r"[A-Z]+-\d+", result.strip()):
            detail["id"] = result.strip()
            lines = [line for line in self.log_since(mark) if result.strip() in line]
            if lines:
                detail["log"] = lines[-5:]
                return lines[-1].strip(), detail
        return result, detail

    def run(self, script):
        mark = self.log_mark()
        code, result = self.attempt(script)
        if code == 0:
            return result
        message, detail = self.error(result, mark)
        if re.match(r"(eco|tregaron): no ", message):
            raise WorkerError("not_found", message, detail)
        if message.startswith("eco: tool: "):
            raise WorkerError("tool", message, detail)
        if message.startswith("eco: "):
            raise WorkerError("bad_request", message, detail)
        raise WorkerError("tool", message, detail)

    def checked(self, script, code, message):
        """Runs a script whose failure is reported with the given code and message."""
        mark = self.log_mark()
        status, result = self.attempt(script)
        if status:
            text, detail = self.error(result, mark)
            raise WorkerError(code, f"{message}: {text}", detail)
        return result

    def source_text(self, text):
        code, result = self.attempt(text)
        if code:
            raise WorkerError("internal", f"Tcl library failed to load: {result}")


# ------------------------------------------------------------------
# Request loop
# ------------------------------------------------------------------

class Server:
    """Reads requests from standard input and answers each with one JSON line."""

    def __init__(self, role, handlers, version=lambda: "", log_path=None):
        if role not in ROLES:
            raise ValueError(f"unknown worker role {role}")
        self.role = role
        self.handlers = dict(handlers)
        self.version = version
        self.log_path = log_path
        self.last_id = 0
        self.replies = None

    def redirect(self):
        # The reply stream keeps a private copy of the original standard
        # output. Descriptors 1 and 2 then go to the log, so that OpenROAD,
        # Tcl puts and Python print can never write into the reply stream.
        sys.stdout.flush()
        sys.stderr.flush()
        reply_fd = os.dup(1)
        if self.log_path:
            os.makedirs(os.path.dirname(os.path.abspath(self.log_path)), exist_ok=True)
            log_fd = os.open(self.log_path, os.O_WRONLY | os.O_CREAT | os.O_APPEND, 0o644)
        else:
            log_fd = os.open(os.devnull, os.O_WRONLY)
        os.dup2(log_fd, 1)
        os.dup2(log_fd, 2)
        os.close(log_fd)
        self.replies = os.fdopen(reply_fd, "w", encoding="utf-8", buffering=1)

    def send(self, message):
        self.replies.write(encode(message) + "\n")
        self.replies.flush()

    def reply(self, request_id, started, result=None, error=None):
        message = {"id": request_id, "ok": error is None}
        if error is None:
            message["result"] = result if result is not None else {}
        else:
            message["error"] = error
        message["seconds"] = round(time.monotonic() - started, 6)
        message["rss_gb"] = round(peak_rss_gb(), 6)
        try:
            self.send(message)
        except (TypeError, ValueError) as failure:
            self.send({"id": request_id, "ok": False,
                       "error": {"code": "internal", "message": f"reply not encodable: {failure}", "detail": None},
                       "seconds": message["seconds"], "rss_gb": message["rss_gb"]})
            return False
        return True

    def log(self, text):
        sys.stdout.write(f"[tregaron] {text}\n")
        sys.stdout.flush()

    def parse(self, line):
        try:
            request = json.loads(line)
        except ValueError as failure:
            raise WorkerError("bad_request", f"request is not JSON: {failure}") from None
        if not isinstance(request, dict):
            raise WorkerError("bad_request", "request is not a JSON object")
        request_id = request.get("id")
        if isinstance(request_id, bool) or not isinstance(request_id, int):
            raise WorkerError("bad_request", "request id must be an integer")
        if request_id <= self.last_id:
            raise WorkerError("bad_request", f"request id {request_id} does not rise above {self.last_id}")
        command = request.get("cmd")
        if not isinstance(command, str):
            raise WorkerError("bad_request", "request cmd must be a string")
        args = request.get("args", {})
        if not isinstance(args, dict):
            raise WorkerError("bad_request", "request args must be an object")
        unknown = set(request) - {"id", "cmd", "args"}
        if unknown:
            raise WorkerError("bad_request", f"unknown request field {sorted(unknown)[0]}")
        return request_id, command, args

    def serve(self, stream=None):
        """Runs until quit, end of input or an internal error, and returns the exit status."""
        if self.replies is None:
            self.redirect()
        stream = stream or sys.stdin.buffer
        started = time.monotonic()
        self.send({"id": 0, "ok": True,
                   "result": {"role": self.role, "protocol": PROTOCOL_VERSION, "openroad": self.version()},
                   "seconds": round(time.monotonic() - started, 6), "rss_gb": round(peak_rss_gb(), 6)})

        for raw in stream:
            started = time.monotonic()
            line = raw.decode("utf-8", errors="replace").strip()
            if not line:
                continue
            request_id = None
            try:
                request_id, command, args = self.parse(line)
            except WorkerError as failure:
                self.reply(request_id, started, error=failure.as_reply())
                continue
            self.last_id = request_id
            self.log(f"request {request_id} {command}")

            if command == "quit":
                self.reply(request_id, started, result={})
                return 0
            handler = self.handlers.get(command)
            if handler is None:
                self.reply(request_id, started,
                           error=WorkerError("bad_request", f"unknown command {command}").as_reply())
                continue

            try:
                result = handler(args)
            except WorkerError as failure:
                self.log(f"request {request_id} failed: {failure.code}: {failure.message}")
                self.reply(request_id, started, error=failure.as_reply())
                if failure.code == "internal":
                    return 1
                continue
            except Exception as failure:
                text = traceback.format_exc()
                self.log(text)
                self.reply(request_id, started, error={"code": "internal",
                                                       "message": f"{type(failure).__name__}: {failure}",
                                                       "detail": text.splitlines()[-12:]})
                return 1
            if not self.reply(request_id, started, result=result):
                return 1
        return 0


def finish(status):
    # os._exit skips OpenROAD's teardown of a large database, which can take
    # longer than the coordinator waits for a worker to end.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def main():
    role = os.environ.get(ROLE_VARIABLE, "")
    if role == "scenario":
        from tregaron_eco.workers import scenario as module
    elif role == "layout":
        from tregaron_eco.workers import layout as module
    else:
        sys.stderr.write(f"tregaron worker: {ROLE_VARIABLE} must be scenario or layout, not {role!r}\n")
        finish(2)
    worker = module.Worker()
    server = Server(role, worker.handlers(), version=worker.version,
                    log_path=os.environ.get(LOG_VARIABLE) or None)
    finish(server.serve())


if __name__ == "__main__":
    # Run as a script inside openroad -python: the package root goes first
    # on the path so that the role modules import as package members.
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    from tregaron_eco.workers import protocol as package_protocol
    package_protocol.main()
